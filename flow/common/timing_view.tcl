foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(VIEW_SPEF)

# one mode, with the clock arrivals of this corner
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(RSL_MODE) $::env(VIEW_MODE)
set ::env(SIGNOFF_ROLE) $::env(VIEW_ROLE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_timing_model -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
