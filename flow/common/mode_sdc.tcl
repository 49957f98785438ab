namespace eval mode_sdc {
  variable texts {}
  variable firsts {}
  variable lines {}
  variable notes_seen {}
  variable apply 1
  variable folder [file normalize [file dirname $::env(SDC_SOURCE)]]
  variable exceptions {set_case_analysis set_disable_timing set_clock_groups set_false_path set_multicycle_path
    set_max_delay set_min_delay create_generated_clock}
  variable selectors {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers}
  variable commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
    set_clock_transition set_propagated_clock set_case_analysis set_disable_timing set_timing_derate set_driving_cell
    set_drive set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check
    set_sense set_clock_sense set_ideal_network group_path}
  variable finder {get_ports Port get_pins Pin get_cells Instance get_nets Net get_clocks Clock get_lib_cells LibertyCell}
}

# one word of a written command: the selection that made an object list, or the value itself
proc mode_sdc::word {value} {
  variable texts
  if {[dict exists $texts $value]} {
    return [dict get $texts $value]
  }
  if {[llength $value] && [lsearch -not -regexp $value {^_[0-9a-f]+_p_[A-Za-z]+$}] < 0} {
    return [objects $value]
  }
  if {[regexp {^-?[0-9]+\.[0-9]+$} $value]} {
    set value [regsub {0+$} $value {}]
    return [expr {[string index $value end] eq "." ? "${value}0" : $value}]
  }
  return [list $value]
}

proc mode_sdc::words {arguments} {
  join [lmap argument $arguments { word $argument }]
}

# An object list that no single selection returned, such as a concatenation: the selections that it is made of,
# where they follow one another, and the remaining objects by name.
proc mode_sdc::objects {value} {
  variable texts
  variable firsts
  variable finder
  set parts {}
  set start 0
  while {$start < [llength $value]} {
    set object [lindex $value $start]
    set best {}
    if {[dict exists $firsts $object]} {
      foreach candidate [dict get $firsts $object] {
        set end [expr {$start + [llength $candidate] - 1}]
        if {[llength $candidate] > [llength $best] && [lrange $value $start $end] eq $candidate} {
          set best $candidate
        }
      }
    }
    if {[llength $best]} {
      lappend parts [dict get $texts $best]
      incr start [llength $best]
      continue
    }
    regexp {_p_([A-Za-z]+)$} $object -> type
    set command [lindex $finder [expr {[lsearch -exact $finder $type] - 1}]]
    set name [get_full_name $object]
    if {$type in {Pin Instance Net}} {
      set name [string map {[ \\[ ] \\]} $name]
    }
    lappend parts "\[$command [list $name]\]"
    incr start
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

# The comment lines that explain a command: those right above it, or above the loops, branches and variables
# that lead to it.
proc mode_sdc::note {file line} {
  variable source_lines
  if {![info exists source_lines($file)]} {
    set channel [open $file]
    set source_lines($file) [split [read $channel] "\n"]
    close $channel
  }
  set note {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $source_lines($file) $index]]
    if {[string match "#*" $text]} {
      set note [linsert $note 0 $text]
    } elseif {$note ne ""} {
      break
    } elseif {![regexp {(^(for|foreach|if|switch|set) )|\{$|^\w+ -$|^\}} $text]} {
      break
    }
  }
  return $note
}

proc mode_sdc::record {command arguments frame} {
  variable lines
  variable notes_seen
  variable exceptions
  set note [note [dict get $frame file] [dict get $frame line]]
  if {$note ne "" && ($command in $exceptions || $note ni $notes_seen)} {
    if {[llength $lines]} {
      lappend lines ""
    }
    lappend lines {*}$note
    lappend notes_seen $note
  }
  lappend lines [string trim "$command [words $arguments]"]
}

# commands written from the constraints folder are recorded, and applied in the first pass only
proc mode_sdc::recorded {frame} {
  variable folder
  expr {[dict exists $frame file] && [file normalize [file dirname [dict get $frame file]]] eq $folder}
}

foreach command $mode_sdc::selectors {
  rename ::$command ::mode_sdc::real_$command
  proc ::$command args [string map [list COMMAND $command] {
    set objects [uplevel 1 [list ::mode_sdc::real_COMMAND {*}$args]]
    if {[llength $objects] && ![dict exists $::mode_sdc::texts $objects]} {
      dict set ::mode_sdc::texts $objects "\[[string trim "COMMAND [::mode_sdc::words $args]"]\]"
      dict lappend ::mode_sdc::firsts [lindex $objects 0] $objects
    }
    return $objects
  }]
}
foreach command $mode_sdc::commands {
  rename ::$command ::mode_sdc::real_$command
  proc ::$command args [string map [list COMMAND $command] {
    set frame [info frame -1]
    if {[::mode_sdc::recorded $frame]} {
      ::mode_sdc::record COMMAND $args $frame
      if {!$::mode_sdc::apply} {
        return
      }
    }
    uplevel 1 [list ::mode_sdc::real_COMMAND {*}$args]
  }]
}

# every corner loaded, so that each reference pin lies near the mean arrival at all of them
define_corners {*}$::env(SDC_CORNERS)
foreach corner $::env(SDC_CORNERS) {
  foreach lib $::env(SDC_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)
foreach corner $::env(SDC_CORNERS) {
  read_spef -corner $corner $::env(SDC_SPEF)
}
set ::clock_tree_built 1

# The constraints are read once for each corner role, because clock arrivals of the partition may depend on it,
# and only the first pass is applied: the others give the same reference pins.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(RSL_MODE) $::env(SDC_MODE)
set written {}
foreach role $::env(SDC_CORNERS) {
  set ::env(SIGNOFF_ROLE) $role
  set mode_sdc::lines {}
  set mode_sdc::notes_seen {}
  source $::env(SDC_SOURCE)
  set mode_sdc::apply 0
  dict set written $role [join $mode_sdc::lines "\n"]
}

set source [file tail $::env(SDC_SOURCE)]
set roles [lsort -unique [dict values $written]]
foreach role $::env(SDC_CORNERS) {
  if {[llength $roles] == 1} {
    set file $::env(SDC_OUT).sdc
    set title "$::env(SDC_DESIGN) in mode $::env(SDC_MODE)"
  } else {
    set file $::env(SDC_OUT)_$role.sdc
    set title "$::env(SDC_DESIGN) in mode $::env(SDC_MODE) at the $role corner"
  }
  set channel [open $file w]
  puts $channel "# $title, written by flow/common/mode_sdc.tcl from constraints/$source"
  puts $channel "# times in ps and loads in fF; a reference pin is the register clock pin nearest the mean arrival"
  puts $channel "# of its clock in the routed layout, at every corner"
  puts $channel ""
  puts $channel [dict get $written $role]
  close $channel
  puts "wrote $file"
  if {[llength $roles] == 1} {
    break
  }
}
