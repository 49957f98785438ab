read_db $::env(DATABASE)

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# every cell, fill, taps and decaps too, with the supply connections
write_verilog -include_pwr_gnd $::env(VIEW_NETLIST)
