# usage: router -exit scripts/flat_timing.tcl, with the settings of scripts/flat_load.tcl in the environment, one
# corner, PARTITION (the partition's module) and PATH_COUNT (crossing paths listed for each check)

source [file join [file dirname [info script]] flat_load.tcl]

# A session with several corners gives a generated or virtual clock's latency of one corner to all of them.
if {[llength $corners] != 1} {
  fail "flat timing is judged at one corner a session"
}
set corner [lindex $corners 0]

proc clock_name {clock} {
  expr {$clock eq "" ? "none" : [get_name $clock]}
}

# worst and total negative slack
set failed {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay -corner $corner]
  if {$worst > 1e20} {
    fail "no $check path is timed at $corner in mode $mode"
  }
  set total [total_negative_slack -$delay -corner $corner]
  puts [format "FIGURE %s_%s_%s_%s_wns_ps %.1f" $label $mode $corner $check $worst]
  puts [format "FIGURE %s_%s_%s_%s_tns_ps %.1f" $label $mode $corner $check $total]
  if {$worst < 0} {
    lappend failed [format "%s at %s misses by %.1f ps" $check $corner $worst]
  }
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "WORST %s %s %s %.1f %s (%s) -> %s (%s)" $mode $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
      [get_full_name [get_property $path endpoint]] [clock_name [get_property $path endpoint_clock]]]
  }
}

# paths across the boundary of each partition copy, by direction
set clock_pins {core_clk lnk_clk_full lnk_clk_half scan_clk}
set partition [setting PARTITION]
set partitions [get_cells -quiet * -filter "ref_name == $partition"]
if {[llength $partitions] == 0} {
  fail "no copy of $partition in $top"
}
set boundary {}
foreach partition $partitions {
  set name [get_name $partition]
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -of_objects $partition -filter "direction == $direction"] {
      if {[lindex [split [get_name $pin] /] end] ni $clock_pins} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      fail "$name has no $direction pins"
    }
    dict set boundary $name $direction $pins
  }
}

set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
foreach {check delay} {setup max hold min} {
  set crossing {}
  dict for {name directions} $boundary {
    dict for {direction pins} $directions {
      set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
      set slacks [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
      if {[llength $slacks] == 0} {
        puts "BOUNDARY $mode $corner $check $name $direction none"
        continue
      }
      puts [format "BOUNDARY %s %s %s %s %s %.1f" $mode $corner $check $name $direction [lindex $slacks 0 0]]
      lappend crossing {*}$slacks
    }
  }
  foreach entry [lrange [lsort -real -index 0 $crossing] 0 [expr {$path_count - 1}]] {
    lassign $entry slack path
    puts [format "PATH %s %s %s %.1f %s (%s) -> %s (%s)" $mode $corner $check $slack \
      [get_full_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
      [get_full_name [get_property $path endpoint]] [clock_name [get_property $path endpoint_clock]]]
  }
}

if {[llength $failed]} {
  puts "CHECK FAIL $label $mode: [join $failed {, }]"
  exit 1
}
puts "CHECK PASS $label $mode $corner"
