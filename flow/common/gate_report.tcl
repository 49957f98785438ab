source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set block [ord::get_db_block]
puts "gate: stage $::env(REPORT_STAGE)"

# extracted wires once routed, estimates before; propagated clocks once the tree stands
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
if {[string index $::env(REPORT_STAGE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# signal nets with two or more pins and no wire
if {[string index $::env(REPORT_STAGE) 0] >= 5} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 10} {
        puts "gate: unrouted net [$net getName]"
      }
    }
  }
  puts "gate: unrouted $unrouted"
}

# endpoints with no check; a bound by set_max_delay alone counts as one
with_output_to_variable unchecked {check_setup -unconstrained_endpoints -verbose}
puts "gate: unconstrained begin"
foreach line [split $unchecked "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
      # an input that the design does not read (the upper address bits) ends no path
      if {[llength $pins] && [get_property [lindex $pins 0] direction] eq "input"} {
        continue
      }
    }
    if {![llength $pins] || ![llength [find_timing_paths -to $pins -path_delay max]]} {
      puts "  $name"
    }
  }
}
puts "gate: unconstrained end"

# scan chains are unstitched while every scan input reads its own flop's output, through buffers at most
set stitched 0
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$input getNet]
  set source ""
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set source $driver
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$source ne $inst} {
    set stitched 1
    break
  }
}
puts "gate: scan [expr {$stitched ? {stitched} : {unstitched}}]"

# worst slack of each path group, setup at the slow corner and hold at the fast one
puts "gate: setup begin"
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 1
puts "gate: setup end"
puts "gate: hold begin"
report_checks -path_delay min -corner fast -group_path_count 1 -format end -digits 1
puts "gate: hold end"

# macros: placed, inside the die, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isPlaced]} {
    puts "gate: macro $name is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "gate: macro $name leaves the die"
  } elseif {$x % $grid || $y % $grid} {
    puts "gate: macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts "gate: macro $name overlaps [$other getName]"
    }
  }
}
puts "gate: macros [llength $macros]"

# legal placement
if {[catch {check_placement -verbose} message]} {
  puts "gate: placement illegal: [string map {"\n" " "} $message]"
} else {
  puts "gate: placement legal"
}

# supplies: every supply pin on a net, every supply net on the grid
set supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      incr supplies
      if {[$iterm getNet] eq "NULL"} {
        puts "gate: supply [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
puts "gate: supply pins $supplies"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "gate: supply net [$net getName] fails the grid check: $message"
    }
  }
}

# the level's own constraints once more in each mode, for constraints that match nothing
foreach mode {all full half shift} {
  set ::env(RSL_MODE) $mode
  puts "gate: constraints $mode begin"
  read_sdc $::env(LEVEL_SDC)
  puts "gate: constraints $mode end"
}

# violations that the detailed router left
if {[info exists ::env(REPORT_DRC)] && [file exists $::env(REPORT_DRC)]} {
  set report [open $::env(REPORT_DRC)]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "gate: drc $violations"
}
