# Every scan flop is stitched into one of the chains whose scan_out the synthesis tied off. ASAP7's scan flop has
# only QN, so every link inverts. The flow sources this file inside a procedure, so the procedures below take what
# they need as arguments.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_limit 700
set buffered_link 20.0
set link_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# first stages of rsl_sync2 and rsl_rst_sync
set first_stage {(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$.*)?$}

proc scan_fail {message} {
  error "scan: $message"
}

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_is_tie {inst} {
  regexp {^TIE(HI|LO)} [[$inst getMaster] getName]
}

proc scan_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a buffer beside a flop, between the net that it drives and a new net
proc scan_buffer {block master name net x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

# root clock ports
# Combinational cells are passed on every input, clock gates on CLK alone. Test ports are left out, because
# scan_clk and test_mode reach every register through the test multiplexers.
proc scan_clock_roots {net known_name} {
  upvar $known_name roots_of
  set id [$net getId]
  if {[dict exists $roots_of $id]} {
    return [dict get $roots_of $id]
  }
  dict set roots_of $id {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {scan_clk scan_en test_mode}} {
      lappend roots [$bterm getName]
    }
  }
  foreach driver [scan_drivers $net] {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      continue
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach input $inputs {
      if {[$input getNet] ne "NULL"} {
        lappend roots {*}[scan_clock_roots [$input getNet] roots_of]
      }
    }
  }
  set roots [lsort -unique $roots]
  dict set roots_of $id $roots
  return $roots
}

# chain ends
# A free chain's scan_in drives nothing but port buffers, and its scan_out is tied off, perhaps behind a port
# buffer. The top's other chains pass through the partitions and are left as they are.
proc scan_source {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return ""
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] > 1 || ![scan_is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc scan_sink {block index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set drivers [scan_drivers $net]
    if {[llength $drivers] == 0} {
      return $load
    }
    set inst [[lindex $drivers 0] getInst]
    if {[scan_is_tie $inst]} {
      return $load
    }
    if {![scan_is_buffer $inst] || [llength [scan_loads $net]] + [llength [$net getBTerms]] > 1} {
      return ""
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

proc scan_pin {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$link_buffer eq "NULL"} {
  scan_fail "the library has no BUFx2_ASAP7_75t_L for long links"
}

set chains {}
set sinks [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set source [scan_source $block $index]
  set sink [scan_sink $block $index]
  if {($source eq "") != ($sink eq "")} {
    scan_fail "scan_in\[$index\] and scan_out\[$index\] are not both free"
  }
  if {$source ne ""} {
    lappend chains $index
    dict set sinks $index [list $source $sink]
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  scan_fail "no scan_out is tied off, so there is no chain to stitch"
}

# flops and their domains
set roots_of [dict create]
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    scan_fail "[$inst getName] is not placed, so the chains cannot follow the placement"
  }
  set clock [[$inst findITerm CLK] getNet]
  set roots [expr {$clock eq "NULL" ? {} : [scan_clock_roots $clock roots_of]}]
  if {[llength $roots] == 0} {
    scan_fail "the clock of [$inst getName] reaches no clock port"
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  dict lappend domains [join $roots +] [list $inst [expr {$x + [$master getWidth] / 2}] \
    [expr {$y + [$master getHeight] / 2}]]
  incr flop_count
}
if {[dict size $domains] > [llength $chains]} {
  scan_fail "[dict size $domains] clock domains ([join [dict keys $domains] {, }]) for [llength $chains] chains"
}

# chains a domain
# Each further chain goes to the domain with the most flops a chain, which keeps the longest chain shortest.
set chain_count [dict create]
foreach domain [dict keys $domains] {
  dict set chain_count $domain 1
}
for {set spare [expr {[llength $chains] - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set busiest ""
  set most 0
  foreach domain [dict keys $domains] {
    set share [expr {double([llength [dict get $domains $domain]]) / [dict get $chain_count $domain]}]
    if {$share > $most} {
      set busiest $domain
      set most $share
    }
  }
  dict incr chain_count $busiest
}
dict for {domain count} $chain_count {
  set flops [llength [dict get $domains $domain]]
  if {($flops + $count - 1) / $count > $chain_limit} {
    scan_fail "domain $domain holds $flops flops, over $chain_limit a chain in its $count chains"
  }
}

# Bands run parallel to the edge that holds the scan pins, and each domain takes the pins that face its flops.
set die [$block getDieArea]
set pin_x 0
set pin_y 0
foreach index $chains {
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    lassign [scan_pin $block $name] x y
    set pin_x [expr {$pin_x + $x}]
    set pin_y [expr {$pin_y + $y}]
  }
}
set pin_x [expr {$pin_x / (2.0 * [llength $chains])}]
set pin_y [expr {$pin_y / (2.0 * [llength $chains])}]
set edge [lindex [lsort -real -index 1 [list \
  [list west [expr {$pin_x - [$die xMin]}]] [list east [expr {[$die xMax] - $pin_x}]] \
  [list south [expr {$pin_y - [$die yMin]}]] [list north [expr {[$die yMax] - $pin_y}]]]] 0 0]

# distance from the pin edge, and position along it
proc scan_along {edge die x y} {
  switch $edge {
    west { expr {$x - [$die xMin]} }
    east { expr {[$die xMax] - $x} }
    south { expr {$y - [$die yMin]} }
    north { expr {[$die yMax] - $y} }
  }
}

proc scan_across {edge x y} {
  expr {$edge in {west east} ? $y : $x}
}

set pin_places {}
foreach index $chains {
  lassign [scan_pin $block "scan_in\[$index\]"] in_x in_y
  lassign [scan_pin $block "scan_out\[$index\]"] out_x out_y
  lappend pin_places [list $index [expr {([scan_across $edge $in_x $in_y] + [scan_across $edge $out_x $out_y]) / 2.0}] \
    [expr {[scan_across $edge $in_x $in_y] <= [scan_across $edge $out_x $out_y]}]]
}
set pin_places [lsort -real -index 1 $pin_places]

set domain_places {}
dict for {domain flops} $domains {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [scan_across $edge [lindex $flop 1] [lindex $flop 2]]}]
  }
  lappend domain_places [list $domain [expr {$sum / [llength $flops]}]]
}

# order
# Each chain ends on the flop of its domain nearest its scan_out pin, because the path from the last flop to
# the port is timed in operation. A synchronizer's first stage never ends a chain.
set orders [dict create]
set next_pin 0
foreach place [lsort -real -index 1 $domain_places] {
  set domain [lindex $place 0]
  set count [dict get $chain_count $domain]
  set pins [lrange $pin_places $next_pin [expr {$next_pin + $count - 1}]]
  incr next_pin $count

  set flops {}
  foreach flop [dict get $domains $domain] {
    lassign $flop inst x y
    lappend flops [list $inst [scan_along $edge $die $x $y] [scan_across $edge $x $y] $x $y]
  }
  set ends {}
  foreach pin $pins {
    lassign [scan_pin $block "scan_out\[[lindex $pin 0]\]"] pin_x pin_y
    set nearest -1
    set best 0
    for {set position 0} {$position < [llength $flops]} {incr position} {
      lassign [lindex $flops $position] inst _ _ x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {($nearest < 0 || $distance < $best) && ![regexp $first_stage [$inst getName]]} {
        set nearest $position
        set best $distance
      }
    }
    if {$nearest < 0} {
      scan_fail "domain $domain has no flop left to end chain [lindex $pin 0] that is not a synchronizer's first stage"
    }
    lappend ends [lindex $flops $nearest 0]
    set flops [lreplace $flops $nearest $nearest]
  }

  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  set start 0
  for {set band 0} {$band < $count} {incr band} {
    lassign [lindex $pins $band] index _ rising
    set size [expr {$total / $count + ($band < $total % $count)}]
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    # An even number of rows brings the chain back to the pin edge. The row height that minimizes the wire of
    # points spread evenly over the band is sqrt(3 * band area / points).
    set order {}
    if {$size > 0} {
      set along_values [lsort -real [lmap flop $members {lindex $flop 1}]]
      set reach [expr {max([lindex $along_values end] - [lindex $along_values 0], $dbu)}]
      set span [expr {max([lindex $members end 2] - [lindex $members 0 2], $dbu)}]
      set row_height [expr {sqrt(3.0 * $reach * $span / $size)}]
      set rows [expr {min(max(2, 2 * round($span / $row_height / 2.0)), $size)}]
      if {!$rising} {
        set members [lreverse $members]
      }
      for {set row 0} {$row < $rows} {incr row} {
        set first [expr {$row * $size / $rows}]
        set last [expr {($row + 1) * $size / $rows - 1}]
        set line [lsort -real -index 1 [lrange $members $first $last]]
        if {$row % 2} {
          set line [lreverse $line]
        }
        lappend order {*}[lmap flop $line {lindex $flop 0}]
      }
    }
    lappend order [lindex $ends $band]
    dict set orders $index [list $domain $order]
  }
}

# stitch
# A link longer than buffered_link leaves through a buffer beside its flop, so that the wire does not load the
# flop's output in operation. A tie cell left without loads is removed with its net.
set table {}
set buffers 0
foreach index $chains {
  lassign [dict get $orders $index] domain order
  lassign [dict get $sinks $index] source sink
  set previous $source
  set wire 0
  lassign [scan_pin $block "scan_in\[$index\]"] last_x last_y

  # a scan_in that reaches no port buffer gets a buffer of its own at its pin
  if {[llength [$source getBTerms]]} {
    set previous [scan_buffer $block $link_buffer scan_in_buffer_$index $source $last_x $last_y]
  }
  set last_flop ""
  foreach inst $order {
    lassign [$inst getLocation] x y
    set link [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if {$last_flop ne "" && $link > $buffered_link * $dbu} {
      incr buffers
      set previous [scan_buffer $block $link_buffer scan_link_buffer_$buffers $previous $last_x $last_y]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set wire [expr {$wire + $link}]
    set last_x $x
    set last_y $y
    set last_flop $inst
  }
  lassign [scan_pin $block "scan_out\[$index\]"] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

  # scan_out is driven through a buffer of its own, which keeps the port's load off the last flop
  if {[$sink getTypeName] eq "dbBTerm"} {
    set previous [scan_buffer $block $link_buffer scan_out_buffer_$index $previous $last_x $last_y]
  }
  set tied [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [scan_loads $tied]] == 0} {
    foreach driver [scan_drivers $tied] {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $tied
  }

  set length [llength $order]
  puts [format "scan: chain %3d  domain %-26s %4d flops  %8.1f um" $index $domain $length [expr {double($wire) / $dbu}]]
  lappend table "$index $domain $length [[lindex $order 0] getName] [[lindex $order end] getName]"
}
puts "scan: $flop_count flops in [llength $chains] chains of [dict size $domains] clock domains, $buffers links buffered"

if {[info exists ::env(SCAN_CHAINS_REPORT)]} {
  set report_file $::env(SCAN_CHAINS_REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
  set report_file $::env(REPORTS_DIR)/scan_chains.txt
}
if {[info exists report_file]} {
  set channel [open $report_file w]
  puts $channel [join $table \n]
  close $channel
}
