# A mode is read in place of another by deleting every clock first, which takes its delays, groups and exceptions
# along. Mode all leaves the scan enable free, so its case analysis from shift mode is removed too. The hooks that
# call this run after the clock tree, where port budgets count from the registers' mean arrival.
proc read_timing_mode {mode} {
  set ::clock_tree_built 1
  delete_clock [all_clocks]
  unset_case_analysis [get_ports {test_mode scan_en}]
  set ::env(RSL_MODE) $mode
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

# Hold in shift mode, where setup has the scan period to spare and would give the repair a free hand on paths that
# are tight in operation. Nets and cells on paths whose setup slack in mode all is under setup_floor are left
# untouched, so that a hold cell goes on a branch that only shift mode times tightly, such as a crossing or a scan
# link. A hold cell sized at the fast corner costs about twice its delay at the slow one. An end whose net and
# every data input of that net's driver are held is left out, because the repair would else insert buffers
# elsewhere in vain. Hold cells are never SLVT. The repair checks setup in shift mode alone and may put several
# cells in a row on one net, so where the level sets SHIFT_HOLD_SETUP_KEEP, the new cells on paths that are left
# with less setup slack than that in mode all are taken out again (withdraw_hold_cells). The session is left in
# mode all, and the caller estimates or extracts the parasitics again. The cells are judged on the parasitics
# that withdraw_parasitics reads, by default the same as the repair's; on a routed design whose new cells are not
# yet routed, extraction fails, and an empty command keeps the timing that the repair left. The result tells
# whether any end was repaired.
proc repair_shift_hold {margin setup_floor parasitics {withdraw_parasitics same}} {
  read_timing_mode shift
  {*}$parasitics
  set hold [sta::worst_slack -min]
  report_worst_slack -min -digits 1
  if {$hold >= $margin} {
    read_timing_mode all
    return 0
  }
  read_timing_mode all
  {*}$parasitics
  set nets {}
  set cells {}
  foreach pin [concat [get_pins -hierarchical -filter "direction == output"] [all_inputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $setup_floor} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
      lappend nets $net
    }
    if {[get_property -quiet $pin is_port] != 1} {
      set cell [get_cells -of_objects $pin]
      if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        lappend cells $cell
      }
    }
  }
  set nets [lsort -unique $nets]
  set cells [lsort -unique $cells]
  puts "shift hold: [llength $nets] nets and [llength $cells] cells under $setup_floor ps of setup slack kept"
  set_dont_touch $nets
  set_dont_touch $cells

  read_timing_mode shift
  {*}$parasitics
  set kept {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set net [get_nets -quiet -of_objects $end]
    if {$net in {"" NULL} || ![[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    set open 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        continue
      }
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set input_net [get_nets -quiet -of_objects $input]
        if {$input_net ni {"" NULL} && ![llength [get_property $input clocks]]
            && ![[sta::sta_to_db_net $input_net] isDoNotTouch]} {
          set open 1
        }
      }
    }
    if {!$open} {
      lappend kept $end
    }
  }
  puts "shift hold: [llength $kept] ends behind held nets alone left as they are"
  if {[llength $kept]} {
    set_false_path -hold -to $kept
  }
  set hold_cells_before [hold_cell_names]
  set_dont_use *_ASAP7_75t_SL
  repair_timing -hold -hold_margin $margin -verbose
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength $kept]} {
    unset_path_exceptions -hold -to $kept
  }

  unset_dont_touch $nets
  unset_dont_touch $cells
  read_timing_mode all
  if {[info exists ::env(SHIFT_HOLD_SETUP_KEEP)]} {
    if {$withdraw_parasitics eq "same"} {
      set withdraw_parasitics $parasitics
    }
    {*}$withdraw_parasitics
    withdraw_hold_cells $hold_cells_before $::env(SHIFT_HOLD_SETUP_KEEP)
    read_timing_mode shift
    {*}$withdraw_parasitics
    report_worst_slack -min -digits 1
    read_timing_mode all
  }
  return 1
}

# The names of the hold cells in the design.
proc hold_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
      lappend names $name
    }
  }
  return $names
}

# The hold cells that are not in the list before and stand on paths with less setup slack than setup_keep in the
# session's mode are taken out, worst first, each judged on the timing that the earlier removals left. The
# caller has read the mode and the parasitics, and routes the nets that changed. The result is the count taken
# out.
proc withdraw_hold_cells {before setup_keep} {
  foreach name $before {
    set old($name) 1
  }
  set new {}
  foreach name [hold_cell_names] {
    if {![info exists old($name)]} {
      set slack [get_property [get_pins $name/Y] slack_max]
      if {$slack ne "INF"} {
        lappend new [list $name $slack]
      }
    }
  }
  set removed 0
  foreach entry [lsort -real -index 1 $new] {
    set name [lindex $entry 0]
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      continue
    }
    set slack [get_property [get_pins $name/Y] slack_max]
    if {$slack eq "INF" || $slack >= $setup_keep} {
      continue
    }
    remove_buffers $cell
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "hold withdrawal: $removed of [llength $new] new hold cells on paths under $setup_keep ps of setup slack taken out"
  return $removed
}

# A hold cell on a data input's trunk delays every path behind it, where often only one short branch needs it.
# The result is the nets from the given input ports through their buffers up to the first gate, which the
# caller holds while hold is repaired, so that the cells go on the branches.
proc input_trunk_nets {ports} {
  set trunk {}
  set nets [get_nets -quiet -of_objects [get_ports $ports]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net in $trunk} {
      continue
    }
    lappend trunk $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^BUF} [get_property $cell ref_name]]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  puts "input trunks: [llength $trunk] nets of [llength [get_ports $ports]] ports held for hold repair"
  return $trunk
}
