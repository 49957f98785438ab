# usage: router -exit scripts/idle_power.tcl, with the settings of scripts/flat_load.tcl in the environment, one
# corner, and WINDOWS (name:file of each window's activity, full load first), ACTIVITY_SCOPE (the design's
# instance in the simulation) and IDLE_LIMIT (idle over full load)

source [file join [file dirname [info script]] flat_load.tcl]

if {[llength $corners] != 1} {
  fail "power is reported at one corner"
}
set corner [lindex $corners 0]
set scope [setting ACTIVITY_SCOPE]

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
set limit [setting IDLE_LIMIT]
set ratio [expr {$idle / $full}]
puts [format "FIGURE %s_ratio %.4f" $label $ratio]
set verdict [format "%s: %s %.3f mW over %s %.3f mW is %.1f%%, at most %.1f%%" $corner $idle_name $idle \
  $full_name $full [expr {100 * $ratio}] [expr {100 * $limit}]]
if {$ratio > $limit} {
  puts "CHECK FAIL $label $verdict"
  exit 1
}
puts "CHECK PASS $label $verdict"
