# usage: router -exit scripts/idle_power.tcl, with the settings of scripts/flat_load.tcl in the environment, one
# corner, and WINDOWS (name:file of each window's activity, full load first), ACTIVITY_SCOPE (the design's
# instance in the simulation), IDLE_LIMIT (idle over full load, or empty where the corner is only reported) and
# BREAKDOWN (0 leaves out the breakdown by level, class and domain)

source [file join [file dirname [info script]] flat_load.tcl]

if {[llength $corners] != 1} {
  fail "power is reported at one corner"
}
set corner [lindex $corners 0]
set scope [setting ACTIVITY_SCOPE]

# The breakdown groups each leaf cell by level, class and clock domain. The classes follow the power report's
# groups, which the sums below must match: a memory, a cell whose every output lies on a clock network (clock
# tree, the clock gates among it), another sequential cell (register), or logic. A clock tree cell takes the
# domain of the clock that it carries, every other cell the clocks that launch the data at its outputs.
proc domain_of {clocks} {
  set domains {}
  foreach clock $clocks {
    set name [get_name $clock]
    if {[regexp {^lnk(\d)_clk_(full|half)(_io)?$} $name -> port]} {
      lappend domains receive$port
    } elseif {$name eq "core_clk"} {
      lappend domains core
    } elseif {$name eq "fab_clk"} {
      lappend domains fabric
    } elseif {$name eq "scan_clk"} {
      lappend domains scan
    } else {
      lappend domains $name
    }
  }
  set domains [lsort -unique $domains]
  switch [llength $domains] {
    0 {return none}
    1 {return $domains}
    default {return several}
  }
}

set breakdown [expr {![info exists ::env(BREAKDOWN)] || $::env(BREAKDOWN)}]
set power_corner [sta::cmd_corner]
set partitions {}
foreach copy [get_cells -quiet * -filter "ref_name == [setting PARTITION]"] {
  lappend partitions [get_name $copy]
}
set buckets {}
set leaves 0
foreach instance [expr {$breakdown ? [get_cells -hierarchical *] : {}}] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  incr leaves
  set name [get_full_name $instance]
  set level [lindex [split $name /] 0]
  if {$level ni $partitions} {
    set level top
  }
  set cell [get_lib_cells -of_objects $instance]
  set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
  set clock_tree [llength $outputs]
  foreach output $outputs {
    if {![sta::is_clock $output]} {
      set clock_tree 0
    }
  }
  set clocks {}
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set class memory
  } elseif {$clock_tree} {
    set class clock_tree
  } elseif {[get_property $cell is_sequential]} {
    set class register
  } else {
    set class logic
  }
  foreach output $outputs {
    lappend clocks {*}[get_property $output [expr {$clock_tree ? "clocks" : "clock_domains"}]]
  }
  dict lappend buckets [list $level $class [domain_of $clocks]] $instance
}
puts "FIGURE ${label}_leaf_cells $leaves"
foreach level [concat top $partitions] {
  set count 0
  dict for {key members} $buckets {
    if {[lindex $key 0] eq $level} {
      incr count [llength $members]
    }
  }
  puts "FIGURE ${label}_${level}_cells $count"
}

# Each window's activity is read over the last. Both come from one netlist, so they name the same pins, and the
# counts below show that.
set powers {}
set annotated {}
foreach entry [setting WINDOWS] {
  lassign [split $entry :] window activity
  read_saif -scope $scope [readable $activity]

  with_output_to_variable counts {report_activity_annotation}
  set pins {}
  foreach line [split $counts "\n"] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
      dict set pins $source $count
    }
  }
  if {![dict exists $pins unannotated]} {
    fail "cannot parse the activity annotation after reading $activity"
  }
  set read [expr {[dict exists $pins saif] ? [dict get $pins saif] : 0}]
  set unread [dict get $pins unannotated]
  puts "FIGURE ${label}_${window}_annotated_pins $read"
  puts "FIGURE ${label}_${window}_unannotated_pins $unread"
  if {$read == 0 || $unread > 0.01 * ($read + $unread)} {
    fail "$activity gives activity to $read pins and leaves $unread without"
  }
  if {[dict size $annotated] && $read != [lindex [dict values $annotated] 0]} {
    fail "the windows' activities name different pins ($read against [lindex [dict values $annotated] 0])"
  }
  dict set annotated $window $read

  # power by group, in W; the standard cells are all but the macros and pads
  with_output_to_variable report {report_power -corner $corner -digits 4}
  puts $report
  set groups {}
  foreach line [split $report "\n"] {
    set fields {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)}
    if {[regexp $fields $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double [dict get $groups $group]]} {
      fail "no $group row in the power report of $window"
    }
    set power [expr {1e3 * [dict get $groups $group]}]
    puts [format "FIGURE %s_%s_%s_mw %.3f" $label $window [string tolower $group] $power]
  }
  set cells [expr {1e3 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]

  # breakdown in mW, one line a level, class and domain
  set classes {}
  dict for {key members} $buckets {
    set sums {0.0 0.0 0.0 0.0}
    foreach instance $members {
      set sums [lmap sum $sums part [sta::instance_power $instance $power_corner] {expr {$sum + $part}}]
    }
    puts [format "POWER %s %s %s %s %.4f %.4f %.4f %.4f" $window {*}$key {*}[lmap sum $sums {expr {1e3 * $sum}}]]
    set class [lindex $key 1]
    set before [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0.0}]
    dict set classes $class [expr {$before + 1e3 * [lindex $sums 3]}]
  }
  foreach {class group} [expr {$breakdown ? {memory Macro clock_tree Clock register Sequential logic Combinational} : {}}] {
    set reported [expr {1e3 * [dict get $groups $group]}]
    set summed [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0.0}]
    puts [format "FIGURE %s_%s_breakdown_%s_mw %.3f" $label $window $class $summed]
    if {abs($summed - $reported) > 0.001 * [dict get $groups Total] * 1e3 + 0.001} {
      fail [format "the cells of class %s sum to %.3f mW in %s, the report's %s group to %.3f mW" $class $summed \
        $window $group $reported]
    }
  }
  puts [format "FIGURE %s_%s_standard_cells_mw %.3f" $label $window $cells]
  dict set powers $window $cells
}

# idle over full load
puts "note: activity from a simulation without delays, so glitches are not counted"
if {!$tree} {
  puts "note: ideal clocks, so the clock trees that are still to be built are not counted"
}
if {[dict size $powers] != 2} {
  fail "two windows are needed, full load and idle"
}
lassign [dict values $powers] full idle
lassign [dict keys $powers] full_name idle_name
if {$full <= 0.0} {
  fail "no standard cell power at full load"
}
set ratio [expr {$idle / $full}]
puts [format "FIGURE %s_ratio %.4f" $label $ratio]
set limit [setting IDLE_LIMIT]
if {$limit eq ""} {
  puts [format "note: %s: %s %.3f mW over %s %.3f mW is %.1f%%, reported without a limit" $corner $idle_name $idle \
    $full_name $full [expr {100 * $ratio}]]
  exit 0
}
set verdict [format "%s: %s %.3f mW over %s %.3f mW is %.1f%%, at most %.1f%%" $corner $idle_name $idle \
  $full_name $full [expr {100 * $ratio}] [expr {100 * $limit}]]
if {$ratio > $limit} {
  puts "CHECK FAIL $label $verdict"
  exit 1
}
puts "CHECK PASS $label $verdict"
