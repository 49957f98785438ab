# usage: openroad -no_init -exit scripts/check_mux_enables.tcl, with PLATFORM_DIR, DEF, SDC and MODE in the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(DEF)

# the mode must time the path into both gates' enables, setup and hold
set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set failed {}
foreach side {full half} {
  set pin [get_pins -quiet u_rx_clk.u_gf.u_gate_${side}/ENA]
  if {[llength $pin] != 1} {
    lappend failed "no enable pin of the $side gate"
    continue
  }
  foreach kind {max min} {
    set paths [find_timing_paths -to $pin -path_delay $kind]
    if {[llength $paths] == 0} {
      lappend failed "the $side gate's enable is not timed ($kind)"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts "FIGURE mux_enable_${side}_${kind}_${mode}_ps $slack"
    if {$slack < 0} {
      lappend failed "the $side gate's enable misses by $slack ps ($kind)"
    }
  }
}
if {[llength $failed]} {
  puts "CHECK FAIL mux_enables $mode: [join $failed {; }]"
  exit 1
}
puts "CHECK PASS mux_enables $mode"
