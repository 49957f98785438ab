# The router's netlist update makes the patch. Registers, blocks and ports pair by name and take the signals of the
# changed netlist, cells that still serve stay, the changed cones come in as new cells and the dead ones go. It
# removes the wires of the nets that it changes, and puts new cells near their pins but not on legal sites.
set eco_nets [update_netlist $::env(ECO_NETLIST)]
puts "eco: the netlist update changed $eco_nets nets"
