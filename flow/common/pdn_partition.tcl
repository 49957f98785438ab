add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps over the macros' M4 supply bars, M6 straps as the partition's supply pins. The straps are
# about twice their first width, at which the static drop at the ingress memories was 2.1% against the partition's 1.5%
# (run P7).
define_pdn_grid -name partition -voltage_domains CORE -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid partition -layer M6 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

# memories
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram_256x64} \
  -halo {1.08 1.08 1.08 1.08}
# M5 straps of their own over the memories, whose supply bars on M4 the core grid's straps, cut at the halo, hardly
# reach (the top's counter memories dropped 12% without them, run T10)
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The grid is laid here so that its vias on the memories' supply bars can be redrawn. pdngen gives each a 96 nm
# tall M4 pad, the height of the bar, which breaks rule M4.W.3 and stands alone in the GDS, since the memories' own
# is empty. The flow's pdngen after this script then finds no grid defined and keeps the wires.
pdngen
source $::env(BAR_VIAS_TCL)
pdngen -reset
