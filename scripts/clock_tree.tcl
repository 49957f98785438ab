# usage: router -exit scripts/clock_tree.tcl, with the settings of scripts/flat_load.tcl in the environment, one
# corner, and CLOCK_LIMITS (clock:insertion:skew in ps, for each clock that the mode lets through) and
# SINK_EXCLUDE (patterns of register names left out, such as the clock multiplexers' own registers)

source [file join [file dirname [info script]] flat_load.tcl]

if {!$tree || [llength $corners] != 1} {
  fail "the clock tree is measured on a built tree at one corner"
}
set exclude [expr {[info exists ::env(SINK_EXCLUDE)] ? $::env(SINK_EXCLUDE) : {}}]

# Sinks are the edge-triggered registers of each clock. Memories and clock gates are not sinks of the tree,
# and the multiplexers' own registers sit ahead of the tree on the source clocks.
set failed {}
foreach entry [setting CLOCK_LIMITS] {
  lassign [split $entry :] clock insertion_limit skew_limit
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in mode $mode"
  }
  set arrivals {}
  set left_out 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set skip [expr {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]}]
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr left_out
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  if {[dict size $arrivals] == 0} {
    fail "$clock reaches no register"
  }

  # latest and earliest late arrival, over the whole hierarchy and for each partition copy
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] first_pin earliest
  lassign [lrange $ranked end-1 end] last_pin latest
  if {$latest <= 0.0} {
    fail "$clock has no latency, as if its tree were not built or not propagated"
  }
  set skew [expr {$latest - $earliest}]
  set groups {}
  dict for {pin arrival} $arrivals {
    set path [split $pin /]
    set group [expr {[llength $path] > 2 ? [lindex $path 0] : "top"}]
    dict lappend groups $group $arrival
  }
  dict for {group values} $groups {
    puts [format "LATENCY %s %s %d registers, %.1f to %.1f ps" $clock $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts [format "FIGURE %s_%s_insertion_ps %.1f" $label $clock $latest]
  puts [format "FIGURE %s_%s_skew_ps %.1f" $label $clock $skew]
  puts "LATEST $clock $last_pin"
  puts "EARLIEST $clock $first_pin"
  set verdict [format "%s: insertion %.1f ps (at most %s), skew %.1f ps (at most %s), %d registers, %d left out" \
    $clock $latest $insertion_limit $skew $skew_limit [dict size $arrivals] $left_out]
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    puts "CHECK FAIL $label $verdict"
    lappend failed $clock
  } else {
    puts "CHECK PASS $label $verdict"
  }
}

if {[llength $failed]} {
  puts "CHECK FAIL $label $mode: [join $failed {, }] out of limits"
  exit 1
}
puts "CHECK PASS $label $mode"
