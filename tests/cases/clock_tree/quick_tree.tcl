# usage: router -exit tests/cases/clock_tree/quick_tree.tcl, with DATABASE, SDC, RESULT, PLATFORM_DIR and LIBS
# (the macros' Liberty) in the environment
# A rough clock tree on a copy of a placed level, only to try the clock tree check before the flow builds one.
# The tree is neither legalized nor repaired.
source [file join [file dirname [info script]] .. .. .. scripts libraries.tcl]
read_cell_libraries $::env(PLATFORM_DIR) SS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
write_db $::env(RESULT)
