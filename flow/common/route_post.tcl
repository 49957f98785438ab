# The last setup and hold misses are repaired on the routed design, from extracted wires, and routed again.
set_propagated_clock [all_clocks]
source $::env(ROUTE_REPAIR_TCL)

# shift-mode hold
# Hold inside a block reads 4 to 6 ps worse in flat timing than in the block alone, so shift mode keeps 6 ps in
# hand. Cells that were there before stay locked while the new ones are legalized, and the nets of new, moved or
# resized cells are routed again.
source $::env(TIMING_MODE_TCL)
set extraction [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
read_timing_mode all
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
if {[repair_shift_hold 6 $::env(SHIFT_HOLD_SETUP_FLOOR) $extraction {}]} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
puts "shift hold: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $nets] nets routed again"
global_route -end_incremental
if {[dict size $nets]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
}
read_timing_mode shift
{*}$extraction
report_worst_slack -min -digits 1
read_timing_mode all
{*}$extraction
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLVT recovery
# Where a level gives SLVT_SHARE, SLVT cells off the clock network whose outputs have setup slack over a threshold
# take their LVT twins, most slack first, until the share is reached. The twins have the same footprint and pins,
# so no wire changes. After each batch a swapped cell on a path now under 10 ps goes back, as does the whole batch
# if it breaks a slew limit.
if {[info exists ::env(SLVT_SHARE)]} {
  set block [ord::get_db_block]
  set cells 0
  set slvt {}
  foreach inst [$block getInsts] {
    if {[regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]
        && ![regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
      incr cells
      if {$vt eq "SL" && ![$inst isDoNotTouch]} {
        lappend slvt [$inst getName] $base
      }
    }
  }
  set remaining [expr {[llength $slvt] / 2}]
  set goal [expr {int(floor($::env(SLVT_SHARE) / 100.0 * $cells))}]
  set slew_violations [sta::max_slew_violation_count]
  puts [format "slvt: %d of %d cells (%.2f%%), goal %d" $remaining $cells [expr {100.0 * $remaining / $cells}] $goal]
  set tried [dict create]
  foreach threshold {100 60 40 25} {
    if {$remaining <= $goal} {
      break
    }
    set batch {}
    foreach {name base} $slvt {
      if {[dict exists $tried $name]} {
        continue
      }
      set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
      if {$output eq "" || [llength [get_property $output clocks]]} {
        dict set tried $name 1
        continue
      }
      set slack [get_property $output slack_max]
      if {$slack ne "INF" && $slack >= $threshold} {
        lappend batch [list $name $base $slack]
      }
    }
    set batch [lrange [lsort -real -decreasing -index 2 $batch] 0 [expr {$remaining - $goal - 1}]]
    set swapped {}
    foreach cell $batch {
      lassign $cell name base
      replace_cell $name ${base}_ASAP7_75t_L
      dict set tried $name 1
      lappend swapped $name $base
    }

    set returned 0
    while {[llength $swapped]} {
      set back {}
      set kept {}
      foreach {name base} $swapped {
        set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
        if {[get_property $output slack_max] < 10} {
          lappend back $name $base
        } else {
          lappend kept $name $base
        }
      }
      if {![llength $back] && [sta::max_slew_violation_count] > $slew_violations} {
        set back $kept
        set kept {}
      }
      if {![llength $back]} {
        break
      }
      foreach {name base} $back {
        replace_cell $name ${base}_ASAP7_75t_SL
      }
      incr returned [expr {[llength $back] / 2}]
      set swapped $kept
    }
    incr remaining [expr {-[llength $swapped] / 2}]
    puts [format "slvt: slack over %d ps, %d cells to LVT, %d of them back, %d SLVT left (%.2f%%)" $threshold \
      [llength $batch] $returned $remaining [expr {100.0 * $remaining / $cells}]]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
