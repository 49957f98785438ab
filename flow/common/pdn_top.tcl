add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, lower straps, M7 across the partitions, M8 and M9 up to the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
# This offset puts a VSS and a VDD strap over each column of counter memories (x 1.08 and 46.116), whose
# current would otherwise run several microns along M8 to reach them.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.66
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default cut arrays of V6 and V8 stand closer than the rule deck allows
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Their M6 supply pins are joined from M7 straps of their own at a fifth of the core grid's pitch. Sign-off feeds
# each partition's current into its pins at the partition's middle, and with the core grid's 10.8 um pitch that
# point lay up to 4.8 um of M6 from the next via (14 mV on VSS at u_port1, run S11). This offset is the one that
# keeps every strap inside the partition and off the pins' ends, where pdngen would put part arrays of cuts.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rsl_port
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 1.68
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# counter memories
# Each memory draws about 1.27 mA (0.8 mW at 0.63 V). Straps of their own on M5, M6 and M7 carry it from the M4 supply bars to
# the core grid's M8, since the core grid's straps are cut at the halo.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid memories -layers {M7 M8}

# The grid is laid here so that its vias on the counter memories' supply bars can be redrawn if pdngen gives them
# a pad as tall as the bar (96 nm, rule M4.W.3), as in the partition. They now take the core stack's via, whose M4
# pad is 24 nm, so none is redrawn. The flow's pdngen after this script then finds no grid defined and keeps the
# wires.
pdngen
source $::env(BAR_VIAS_TCL)
pdngen -reset
