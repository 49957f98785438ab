# usage: router -exit scripts/rx_clock_checks.tcl, with PLATFORM_DIR, DATABASE (the routed partition), SPEF,
# PROCESS (SS, TT or FF), MACRO_LIBS, SDC, MODE and EXTRA (a file sourced after the SDC, or empty)

set label rx_clock_checks
proc fail {reason} {
  puts "CHECK FAIL $::label $::env(MODE) $::env(PROCESS): $reason"
  exit 1
}

foreach name {PLATFORM_DIR DATABASE SPEF PROCESS MACRO_LIBS SDC MODE EXTRA} {
  if {![info exists ::env($name)]} {
    fail "no setting $name"
  }
}
source [file join [file dirname [info script]] libraries.tcl]
set mode $::env(MODE)
set process $::env(PROCESS)

# routed partition with its extracted parasitics, in the mode's constraints
if {[catch {read_cell_libraries $::env(PLATFORM_DIR) $process} message]} {
  fail $message
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $process]
read_sdc $::env(SDC)
if {$::env(EXTRA) ne ""} {
  source $::env(EXTRA)
}
set_propagated_clock [all_clocks]

set failed {}

# Both gates of the multiplexer: the library's clock gating check at each enable, late and early. In shift mode
# the scan clock runs the receive logic and the gates are only reported.
foreach side {full half} {
  set pin [get_pins -quiet u_rx_clk.u_gf.u_gate_${side}/ENA]
  if {[llength $pin] != 1} {
    fail "no enable pin of the $side gate"
  }
  foreach {kind check} {max setup min hold} {
    set paths [find_timing_paths -to $pin -path_delay $kind]
    if {[llength $paths] == 0} {
      puts "FIGURE ${label}_${mode}_${process}_gate_${side}_${check} untimed"
      if {$mode ne "shift"} {
        lappend failed "the $side gate's enable has no $check check"
      }
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "FIGURE %s_%s_%s_gate_%s_%s %.1f" $label $mode $process $side $check $slack]
    if {$slack < 0} {
      lappend failed [format "the %s gate's %s check misses by %.1f ps" $side $check $slack]
    }
  }
}

# gating checks that the timer infers on plain gates, such as the joining gate
with_output_to_variable inferred {report_check_types -clock_gating_setup -clock_gating_hold -violators}
set inferred_misses [regexp -all -line {VIOLATED} $inferred]
puts "FIGURE ${label}_${mode}_${process}_inferred_gating_misses $inferred_misses"
if {$inferred_misses} {
  puts $inferred
  lappend failed "$inferred_misses inferred clock gating checks fail"
}

# The receive trees: every pin reached from the test multiplexer's output through buffers, inverters and clock
# gates, with the multiplexer's own gates and joining gate.
set tree [dict create]
foreach pin [get_pins u_rx_clk.u_gf.u_gate_*/CLK] {
  dict set tree [get_full_name $pin] 1
}
set front [get_pins u_rx_clk.u_test.u_mux/Y]
while {[llength $front]} {
  set next {}
  foreach pin $front {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      dict set tree [get_full_name $load] 1
      set instance [get_cells -of_objects $load]
      set cell [get_lib_cells -of_objects $instance]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        lappend next {*}[get_pins -of_objects $instance -filter "direction == output"]
      }
    }
  }
  set front $next
}
puts "FIGURE ${label}_${mode}_${process}_tree_pins [dict size $tree]"

# minimum pulse width of every pin of the trees, the worst of each kind of phase
with_output_to_variable report {report_check_types -min_pulse_width -max_count 1000000 -digits 2}
set checked {}
set worst {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+) \((high|low)\)\s+(\S+)\s+(\S+)\s+(\S+)} [string trim $line] -> pin phase required actual slack]} {
    continue
  }
  if {![dict exists $tree $pin]} {
    continue
  }
  dict set checked $pin 1
  if {![dict exists $worst $phase] || $slack < [lindex [dict get $worst $phase] 0]} {
    dict set worst $phase [list $slack $required $actual $pin]
  }
}
puts "FIGURE ${label}_${mode}_${process}_pulse_width_pins [dict size $checked]"
if {[dict size $checked] == 0} {
  fail "no pulse width check on the receive trees"
}
dict for {phase entry} $worst {
  lassign $entry slack required actual pin
  puts [format "FIGURE %s_%s_%s_pulse_width_%s %.2f required %.2f actual %.2f at %s" $label $mode $process $phase \
    $slack $required $actual $pin]
  if {$slack < 0} {
    lappend failed [format "a %s phase of %.2f ps at %s needs %.2f ps" $phase $actual $pin $required]
  }
}

if {[llength $failed]} {
  fail [join $failed {; }]
}
puts "CHECK PASS $label $mode $process"
