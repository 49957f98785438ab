# The cells of a unit are held in regions of the core. Cells of no region are kept out of all of them, so free
# rows stay between the regions for the top's own logic and for repair.
proc fence_cells {name cells boxes} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {![llength $cells]} {
    error "fence $name: no cells"
  }
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $units)}}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "fence $name: [llength $cells] cells in [join $boxes {, }]"
}

proc unit_cells {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc fence_unit {name prefix boxes} {
  fence_cells $name [unit_cells $prefix] $boxes
}

# A write channel: its request copies, arbiter and select (the logic of the channel in the fan-in of the queue
# data) in the broadcast band, its two-line queue with the queue's clock gates along the south edge. The queue's
# control and the outstanding lines stay free, between the counters and the channel.
proc fence_channel {name prefix select_box queue_box} {
  set queue {}
  set select {}
  foreach inst [unit_cells $prefix] {
    set local [string range [$inst getName] [string length $prefix] end]
    if {[string match g_slice* $local]} {
      lappend queue $inst
    } elseif {[regexp {^(request|last_port)\[} $local]} {
      lappend select $inst
    }
  }
  set seen [dict create]
  set nets {}
  foreach inst $queue {
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      lappend nets [$data getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set driver_name [$driver getName]
      if {[dict exists $seen $driver_name] || ![string match ${prefix}* $driver_name]
          || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
      }
      dict set seen $driver_name 1
      lappend select $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  fence_cells ${name}_select $select [list $select_box]
  fence_cells ${name}_queue $queue [list $queue_box]
}

# Repair adds buffers and inverters in no region, and legalizing would push those that stand in a region out to
# its edge. Each joins the region that it stands in.
proc adopt_buffers {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "regions: $adopted buffers and inverters joined the region they stand in"
}
