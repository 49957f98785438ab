foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
