set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# slow corner, RVT first: the first library sets the units, the macros come last
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, so every register maps to DFFHQN, and only in RVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers keep their names and polarity for the equivalence and scan steps
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hardened partitions stand as their timing views. The units that the floorplan fences by name keep their
# hierarchy, so that the flat netlist names each of their cells after its instance.
if {[llength $::env(SYNTH_KEEP_MODULES)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}
set blackboxes [concat {*}[lmap module $::env(SYNTH_BLACKBOXES) {list -blackbox $module}]]
read_rtl -top $::env(SYNTH_TOP) {*}$blackboxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Every crossing between two clocks passes a synchronizer and has a bound of its own for layout. Synthesis would
# take that bound as a path of the capturing clock and relax the whole clock to the slowest crossing, so paths
# between real clocks are cut here, for synthesis alone. A virtual clock of port delays stays timed against the
# real clocks of its own period. The other pairs are the two rates of one link, which never run together.
set real_clocks {}
set virtual_clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    lappend virtual_clocks $clock
  } else {
    lappend real_clocks $clock
  }
}
foreach launch [concat $real_clocks $virtual_clocks] {
  foreach capture $real_clocks {
    if {$launch eq $capture} {
      continue
    }
    if {$launch in $real_clocks || [get_property $launch period] != [get_property $capture period]} {
      set_false_path -from $launch -to $capture
      set_false_path -from $capture -to $launch
    }
  }
}

set_thread_count $::env(SYNTH_THREADS)
synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_design_area > $::env(SYNTH_REPORTS)/area.txt
report_estimate -path_count 10 > $::env(SYNTH_REPORTS)/estimate.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
