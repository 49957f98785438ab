source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# worst endpoint of each clock: setup at the slow corner, hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_wns -digits 1
report_tns -digits 1

# worst paths of each clock, and between registers alone
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers -data_pins] \
  -group_path_count 1 -fields {slew cap fanout} -digits 1

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# threshold mix of the logic cells
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "%-3s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
report_design_area
