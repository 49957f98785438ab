# The top's hold patch of the timing ECO (ECO_HOLD_TCL), on the database that the routed repairs and the scan trunk's
# wait buffer left: hold buffers on the paths from the channel and notification inputs. ntf_ready reaches the counters'
# queue rows in u_cmpl, whose clock arrives about 90 ps after the input delay's reference register's at FF and about 50
# ps before it at SS, so that these paths hold a window of some 15 ps between hold at FF and setup at SS. The routed
# repair, which aims at 12 ps of setup, sped them up to 13.5 ps of setup on its own extraction, and sign-off then read
# hold at -3.7 ps in shift mode and -0.6 ps in operation (T40, run S49). On T40's ends in u_cmpl, sign-off's extraction
# read shift-mode hold 6.5 to 7.8 ps under this session's mode all and setup 4.8 to 5.9 ps over it, mostly from the
# capture clock's wires (4.5 ps later at FF). Each end under the margin in mode all gets one buffer, at the input pin
# nearest the end that keeps the floor of setup slack, of the first cell in the list that brings the end to the margin;
# where none does, the one that gains most within the floor. A capture register that was sized up is first sized down
# to the same threshold where that gains setup at its data pin and its outputs keep the floor: on T40,
# u_cmpl.g_bank[1]'s queue rows gain 3.8 ps of setup and 0.4 ps of hold at SDFHx1 against SDFHx3. The low-threshold
# BUFx2 is the first cell: inserted, it gained 8 ps of hold at FF for 16 ps of setup at SS on T40, where slower
# thresholds of the path's own cells gained 0.4 to 5.8 ps of hold for 4 to 6.3 times as much setup (runs H1 to H3,
# record "Hold at ntf_ready into the counters' queue rows"). No repair follows, since the routed repair would take the
# cells back for setup; flow/common/eco.tcl places and routes them. Each try is laypnr's begin_trial and end_trial
# -undo, which take the buffer back with its parasitics. The extraction needs the process corner that the wait buffer's
# patch (ECO_LAST_TCL) defines.
source $::env(TIMING_MODE_TCL)

# hold slack of the worst path from the ports to the end
proc port_path_hold {ports end} {
  set paths [find_timing_paths -from $ports -to [get_pins $end] -path_delay min -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

proc touchable {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  return [expr {![[$db_pin getInst] isDoNotTouch] && \
    ([$db_pin getNet] eq "NULL" || ![[$db_pin getNet] isDoNotTouch])}]
}

# worst setup slack at the output pins of a cell
proc output_setup {cell} {
  set worst INF
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# the end's register sized down to the smallest drive of the same cell and threshold that gains setup at the data
# pin and keeps the floor at its outputs
proc size_down_register {ports end floor} {
  set pin [get_pins $end]
  if {![touchable $pin]} {
    return
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> stem drive tail]} {
    return
  }
  set setup [get_property $pin slack_max]
  set hold [port_path_hold $ports $end]
  for {set smaller 1} {$smaller < $drive} {incr smaller} {
    set candidate $stem$smaller$tail
    if {[get_lib_cells -quiet */$candidate] eq ""} {
      continue
    }
    replace_cell $cell $candidate
    set new_setup [get_property $pin slack_max]
    set new_hold [port_path_hold $ports $end]
    set out [output_setup $cell]
    if {$new_setup > $setup && $new_hold >= $hold && ($out eq "INF" || $out >= $floor)} {
      puts "input hold: [get_full_name $cell] $master to $candidate, setup [format %.1f $setup] to\
        [format %.1f $new_setup] ps, hold [format %.1f $hold] to [format %.1f $new_hold] ps"
      return
    }
    replace_cell $cell $master
  }
}

proc insert_at {cell name label} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  return [insert_buffer -buffer_cell $cell -load_pins [list $name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $label -net_name ${label}_net]
}

proc pad_input_paths {ports margin floor cells} {
  set ends {}
  foreach path [find_timing_paths -from $ports -path_delay min -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend ends [list [get_property $path slack] [lindex $pins end] $pins]
  }
  set count 0
  foreach item [lsort -real -index 0 $ends] {
    lassign $item slack end pins
    set now [port_path_hold $ports $end]
    if {$now >= $margin} {
      continue
    }
    size_down_register $ports $end $floor
    set best {}
    set done 0
    foreach name [lreverse [lrange $pins 1 end]] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input" || ![touchable $pin]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < $floor} {
        continue
      }
      foreach cell $cells {
        begin_trial
        set inst [insert_at $cell $name input_hold_$count]
        set hold [port_path_hold $ports $end]
        set kept [get_property [get_pins [get_full_name $inst]/A] slack_max]
        if {$kept < $floor} {
          end_trial -undo
          break
        }
        if {$hold >= $margin} {
          end_trial -keep
          puts "input hold: $end [format %.1f $now] ps, $cell at $name, hold [format %.1f $hold] ps, setup\
            [format %.1f $kept] ps"
          set done 1
          break
        }
        if {$best eq "" || $hold > [lindex $best 0]} {
          set best [list $hold $name $cell $kept]
        }
        end_trial -undo
      }
      if {$done} {
        break
      }
    }
    if {$done} {
      incr count
    } elseif {$best ne ""} {
      lassign $best hold name cell kept
      insert_at $cell $name input_hold_$count
      incr count
      puts "input hold: $end [format %.1f $now] ps, $cell at $name, hold [format %.1f $hold] ps, under the margin,\
        setup [format %.1f $kept] ps"
    } else {
      puts "input hold: $end [format %.1f $now] ps, no pin keeps $floor ps of setup with a buffer"
    }
  }
  puts "input hold: $count buffers"
  return $count
}

# the routed repairs' wires, extracted, written and read back; the constraints are read on them, since the ports'
# reference registers are chosen by clock arrival
set spef $::env(RESULTS_DIR)/5_eco_hold.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
read_timing_mode all
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set ports [get_ports $::env(INPUT_HOLD_PORTS)]
if {[llength $ports] == 0} {
  error "input hold: no port matches $::env(INPUT_HOLD_PORTS)"
}
pad_input_paths $ports $::env(INPUT_HOLD_MARGIN) $::env(INPUT_HOLD_SETUP_FLOOR) $::env(INPUT_HOLD_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
