# usage: router -exit scripts/partition_sdf.tcl, with PLATFORM_DIR, DATABASE (the routed partition), SPEF, PROCESS
# (SS, TT or FF), MACRO_LIBS, SDC, and the files to write: SDF, LEAVES (receive tree leaves) and LATENCIES (the
# latest register clock arrival of each clock)

proc fail {reason} {
  puts "CHECK FAIL partition_sdf: $reason"
  exit 1
}

foreach name {PLATFORM_DIR DATABASE SPEF PROCESS MACRO_LIBS SDC SDF LEAVES LATENCIES} {
  if {![info exists ::env($name)]} {
    fail "no setting $name"
  }
}
source [file join [file dirname [info script]] libraries.tcl]

# libraries, layout and parasitics
if {[catch {read_cell_libraries $::env(PLATFORM_DIR) $::env(PROCESS)} message]} {
  fail $message
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The slews on the clock trees need propagated clocks. The layout's constraints hold no arc of the receive
# multiplexer, which a mode's would leave with no delay in the file.
set ::env(SIGNOFF_MODE) all
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $::env(PROCESS)]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)

# The receive tree from the test multiplexer's output, followed through buffers, inverters and clock gates. The
# leaf of each branch (ungated, or behind the root gate) with the latest rising arrival is kept for the simulation.
set root [get_pins u_rx_clk.u_test.u_mux/Y]
set front [list [list $root 0]]
set latest {}
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry pin gated
    set net [get_nets -of_objects $pin]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $load]
      set cell [get_lib_cells -of_objects $instance]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend next [list [get_pins -of_objects $instance -filter "direction == output"] $gated]
      } elseif {[get_property $cell is_clock_gate]} {
        lappend next [list [get_pins -of_objects $instance -filter "direction == output"] 1]
      } else {
        set arrival [get_property $load arrival_max_rise]
        set branch [expr {$gated ? "gated" : "ungated"}]
        if {![dict exists $latest $branch] || $arrival > [lindex [dict get $latest $branch] 1]} {
          dict set latest $branch [list [get_full_name $load] $arrival]
        }
      }
    }
  }
  set front $next
}
if {[dict size $latest] != 2} {
  fail "the receive tree has no leaf behind [join [dict keys $latest] { or }]"
}
set stream [open $::env(LEAVES) w]
dict for {branch leaf} $latest {
  puts $stream "$branch [lindex $leaf 0] [lindex $leaf 1]"
  puts "FIGURE partition_sdf_${branch}_leaf [lindex $leaf 0] [lindex $leaf 1]"
}
close $stream
# latest clock arrival at the registers of each clock
set stream [open $::env(LATENCIES) w]
foreach clock {core_clk lnk_clk_full lnk_clk_half} {
  set latest 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  puts $stream "$clock $latest"
  puts "FIGURE partition_sdf_${clock}_latest_arrival_ps $latest"
}
close $stream
puts "CHECK PASS partition_sdf $::env(PROCESS)"
