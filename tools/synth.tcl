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

# DFFHQx4 has no scan twin, so every register maps to DFFHQN, and only in RVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers keep their names and polarity for the equivalence and scan steps
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)
synthesize

report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_design_area > $::env(SYNTH_REPORTS)/area.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
write_netlist $::env(SYNTH_NETLIST)
