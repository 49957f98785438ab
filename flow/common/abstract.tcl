foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# the extracted wires first, so that the budgets below count from the registers' arrival over them
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# mean arrival of each receive clock at its registers, for the top's link-port clocks
if {$::env(VIEW_ARRIVAL) ne ""} {
  set arrival [open $::env(VIEW_ARRIVAL) w]
  foreach clock {lnk_clk_full lnk_clk_half} {
    puts $arrival [format "%s %.1f" $clock [mean_clock_arrival $clock]]
  }
  close $arrival
}
