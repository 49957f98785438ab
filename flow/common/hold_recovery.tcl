# Hold cells were sized at the clock tree step from placement parasitics, and some stand on branches that later
# needed less. On the routed design, a hold cell on a path that misses setup is taken out where every hold path
# through it keeps the margin at the fast corner in mode all, which holds the shift paths too. A removal that
# leaves less is put back as it was. The caller has the session in mode all with extracted parasitics, and routes
# the nets that changed.
proc recover_hold_cells {setup_limit hold_margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_limit -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property -quiet $pin is_port] == 1} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[regexp {^hold[0-9]+$} $name] && [regexp {^BUF} [get_property $cell ref_name]] && $name ni $candidates} {
        lappend candidates $name
      }
    }
  }
  puts "hold recovery: [llength $candidates] hold cells on paths under $setup_limit ps of setup slack"

  set removed 0
  set restored 0
  foreach name $candidates {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      continue
    }
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    if {$slack eq "INF" || $slack < $hold_margin} {
      continue
    }
    set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] \
      {get_full_name $pin}]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set dbu [$block getDefUnits]

    remove_buffers $cell
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    set after INF
    foreach load $loads {
      set load_slack [get_property [get_pins $load] slack_min]
      if {$load_slack ne "INF" && ($after eq "INF" || $load_slack < $after)} {
        set after $load_slack
      }
    }
    if {$after ne "INF" && $after < $hold_margin} {
      insert_buffer -buffer_cell $master -load_pins $loads -location [list [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
      incr restored
    } else {
      incr removed
    }
  }
  puts "hold recovery: $removed hold cells removed, $restored put back"
  return $removed
}
