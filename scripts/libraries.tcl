# standard cells of one process corner, all three thresholds, in the releases that the platform's flow reads
proc read_cell_libraries {platform process {corner ""}} {
  set options {}
  if {$corner ne ""} {
    set options [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
      if {[llength $files] != 1} {
        error "no $group $vt library at $process in $platform"
      }
      read_liberty {*}$options [lindex $files 0]
    }
  }
}
