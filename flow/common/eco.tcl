source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_input.odb 5_eco_input.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set started [clock milliseconds]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# the places and masters of the cells, and the pins of each signal net, as the design stands
proc design_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# Cells added or resized since the state are legalized around the others, which stay locked where they are. Nets
# whose pins changed or whose cells moved lose their wires and are routed again. The figures carry the prefix.
proc place_and_route_changes {block state prefix drc_report} {
  lassign $state before pins_before
  set added 0
  set resized 0
  set moving [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      dict set moving $name 1
    } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      incr resized
      dict set moving $name 1
    }
  }
  set removed 0
  dict for {name place} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      puts "$prefix: removed $name [lindex $place 1]"
    }
  }
  dict for {name flag} $moving {
    puts "$prefix: placed $name [[[$block findInst $name] getMaster] getName]"
  }
  puts "FIGURE ${prefix}_cells_added $added"
  puts "FIGURE ${prefix}_cells_removed $removed"
  puts "FIGURE ${prefix}_cells_resized $resized"

  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "FIGURE ${prefix}_cells_moved $moved"

  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moving [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr touched
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "FIGURE ${prefix}_nets_rerouted $touched"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
}

# patch on the routed design as it stands
remove_fillers
set state [design_state $block]
global_route -start_incremental
source $::env(ECO_PATCH_TCL)
place_and_route_changes $block $state eco $::env(REPORTS_DIR)/5_eco_route_drc.rpt

# The flow's routed repair (ROUTE_REPAIR_TCL, if set) mends what the patch has slowed, and routes its own changes.
if {$::env(ROUTE_REPAIR_TCL) ne ""} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  source $::env(ROUTE_REPAIR_TCL)
  set repair_added 0
  set repair_resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr repair_added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr repair_resized
    }
  }
  puts "FIGURE eco_repair_cells_added $repair_added"
  puts "FIGURE eco_repair_cells_resized $repair_resized"
}

# A last patch on the repaired database (ECO_LAST_TCL), for a change that the repair should not see. It may only
# swap cells for cells no wider, which keep their places; the nets on their pins are routed again.
if {[info exists ::env(ECO_LAST_TCL)] && $::env(ECO_LAST_TCL) ne ""} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
  }
  global_route -start_incremental
  source $::env(ECO_LAST_TCL)
  set swapped 0
  set last_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "eco: the last patch added $name"
    }
    lassign [dict get $masters $name] master width
    if {$master eq [[$inst getMaster] getName]} {
      continue
    }
    if {[[$inst getMaster] getWidth] > $width} {
      error "eco: the last patch swapped $name for the wider [[$inst getMaster] getName]"
    }
    incr swapped
    puts "eco: swapped $name $master for [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $last_nets} {
        lappend last_nets $net
      }
    }
  }
  if {[dict size $masters] != [llength [$block getInsts]]} {
    error "eco: the last patch removed cells"
  }
  foreach net $last_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "FIGURE eco_last_cells_swapped $swapped"
  puts "FIGURE eco_last_nets_rerouted [llength $last_nets]"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_last_route_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 \
    -verbose 1
}

# A hold patch on the finished repairs (ECO_HOLD_TCL, if set), which no repair follows. It may add cells, which are
# legalized around the others, and its nets are routed again.
if {[info exists ::env(ECO_HOLD_TCL)] && $::env(ECO_HOLD_TCL) ne ""} {
  set state [design_state $block]
  global_route -start_incremental
  source $::env(ECO_HOLD_TCL)
  place_and_route_changes $block $state eco_hold $::env(REPORTS_DIR)/5_eco_hold_route_drc.rpt
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the whole layout's rule check, as the router makes it
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts [format "FIGURE eco_stage_seconds %.0f" [expr {([clock milliseconds] - $started) / 1000.0}]]
