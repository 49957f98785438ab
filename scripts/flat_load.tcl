# Sourced by the flat scripts, with these settings in the environment: LABEL, PLATFORM_DIR, TOP, NETLISTS,
# CORNERS (corner:process), MACRO_LIBS, VIEWS (corner:file, read at that corner alone), PARASITICS (instance:file
# or instance:corner:file, where the instance "top" is the top itself), SDC, MODE, EXCEPTIONS (sourced after the
# SDC), TREE (1 once the clock trees are built) and, where the top holds partitions, PARTITION (their module).

if {[info exists ::env(LABEL)]} {
  set label $::env(LABEL)
} else {
  set label flat
}

proc fail {reason} {
  set name $::label
  if {[info exists ::mode]} {
    append name " $::mode"
  }
  puts "CHECK FAIL $name: $reason"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "no setting $name"
  }
  return $::env($name)
}

proc readable {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

set mode [setting MODE]
set platform [setting PLATFORM_DIR]
set top [setting TOP]
set tree [setting TREE]
source [file join [file dirname [info script]] libraries.tcl]

# libraries of each corner
set corners {}
foreach entry [setting CORNERS] {
  lassign [split $entry :] corner process
  lappend corners $corner
  dict set processes $corner $process
}
define_corners {*}$corners
# The constraints take the receive registers' arrival of the corner named here, as each session of sign-off does.
# With several corners loaded they take the fast corner's.
if {[llength $corners] == 1} {
  set ::env(SIGNOFF_ROLE) [lindex $corners 0]
}
foreach corner $corners {
  if {[catch {read_cell_libraries $platform [dict get $processes $corner] $corner} message]} {
    fail $message
  }
  foreach lib [setting MACRO_LIBS] {
    read_liberty -corner $corner [readable $lib]
  }
}
foreach entry [setting VIEWS] {
  lassign [split $entry :] corner lib
  if {$corner in $corners} {
    read_liberty -corner $corner [readable $lib]
  }
}

# netlists and parasitics
foreach netlist [setting NETLISTS] {
  read_verilog [readable $netlist]
}
if {![link_design -no_black_boxes $top]} {
  fail "a cell of $top is in no library"
}
foreach entry [setting PARASITICS] {
  set fields [split $entry :]
  set instance [lindex $fields 0]
  set spef [readable [lindex $fields end]]
  set options {}
  if {[llength $fields] == 3} {
    if {[lindex $fields 1] ni $corners} {
      continue
    }
    lappend options -corner [lindex $fields 1]
  }
  if {$instance ne "top"} {
    if {[get_cells -quiet $instance] eq ""} {
      fail "no instance $instance in $top for $spef"
    }
    lappend options -path $instance
  }
  read_spef {*}$options $spef
}

# The top's port budgets count from the mean clock arrival at the top's own registers, as in its sign-off, where
# each partition is a timing view. The first cells inside each partition copy are cut from its clock pins while
# the constraints are read, so that the mean leaves the partitions' registers out.
set clock_cuts {}
if {[info exists ::env(PARTITION)]} {
  foreach copy [get_cells -quiet * -filter "ref_name == $::env(PARTITION)"] {
    if {![get_property $copy is_hierarchical]} {
      continue
    }
    set name [get_name $copy]
    foreach clock_pin {core_clk lnk_clk_full lnk_clk_half scan_clk} {
      set net [get_nets -quiet $name/$clock_pin]
      if {$net eq ""} {
        fail "no clock net $clock_pin inside $name"
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[string match $name/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
          lappend clock_cuts $pin
        }
      }
    }
  }
}
puts "FIGURE ${label}_partition_clock_cuts [llength $clock_cuts]"

# constraints of the mode
set ::env(SIGNOFF_MODE) $mode
if {$tree} {
  set ::clock_tree_built 1
}
if {[llength $clock_cuts]} {
  set_disable_timing $clock_cuts
}
read_sdc [readable [setting SDC]]
if {[llength $clock_cuts]} {
  unset_disable_timing $clock_cuts
}
if {[setting EXCEPTIONS] ne ""} {
  source [readable [setting EXCEPTIONS]]
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Every driver with a load must have parasitics. Tie cells are the exception, because the estimate before
# routing leaves their nets out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set excused 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set tie 0
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[get_property $pin direction] eq "input"} {
      # a load stands for the driver of a net that has none, such as an unstitched scan output
      incr excused
      continue
    }
    set tie [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "cannot parse the annotation report line \"$line\""
  }
  # an unconnected output can give the name NULL for its net, which has no pins
  set others 0
  if {$net ne ""} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others <= 0 || $tie} {
    incr excused
  } else {
    lappend missing $name
  }
}
puts "FIGURE ${label}_unannotated_drivers [llength $missing]"
puts "FIGURE ${label}_unannotated_tie_unloaded_or_undriven $excused"
if {[llength $missing]} {
  fail "[llength $missing] drivers have no parasitics, among them [join [lrange $missing 0 4] {, }]"
}
