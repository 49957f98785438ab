# The registers that drive a group of output ports are fenced into a band along the core edge of those ports, so
# that only a short wire and the port buffer follow them. The band is sized for the registers at 40% density.
proc fence_port_registers {name edge pattern} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [$driver getMaster]
      if {[$master isSequential]} {
        dict set registers [$driver getName] $driver
        break
      }
      # follow buffers and inverters back to the register
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [lindex $inputs 0]
    }
  }

  set area 0
  dict for {_ inst} $registers {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {$edge in {south north}} {
    set length [expr {[$core xMax] - [$core xMin]}]
  } else {
    set length [expr {[$core yMax] - [$core yMin]}]
  }
  set depth [expr {int(ceil($area / 0.4 / $length / $row_height)) * $row_height}]
  switch $edge {
    south { set box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]] }
    north { set box [list [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]] }
    west { set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] [$core yMax]] }
    east { set box [list [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]] }
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  dict for {_ inst} $registers {
    $group addInst $inst
  }
  set microns [expr {double($depth) / [$block getDbUnitsPerMicron]}]
  puts "fence $name: [dict size $registers] registers in a band $microns um deep along the $edge edge"
}
