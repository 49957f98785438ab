set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set even_step [expr {2 * [$m4 getWidth]}]
set replacements [dict create]
set redrawn 0

# A via whose M4 pad is an even multiple of the M4 width tall (rule M4.W.3) is replaced by a copy whose pad spans
# only its row of cuts.
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
        continue
      }
      set name [$via getName]

      # one replacement a via, or NULL where its pad is legal
      if {![dict exists $replacements $name]} {
        set pad_height 0
        set cut_edges {}
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer eq "M4"} {
            set pad_height [expr {[$shape yMax] - [$shape yMin]}]
          } elseif {$layer eq "V4"} {
            lappend cut_edges [$shape yMin] [$shape yMax]
          }
        }
        set replacement NULL
        if {$cut_edges ne {} && $pad_height > 0 && $pad_height % $even_step == 0} {
          set bottom [tcl::mathfunc::min {*}$cut_edges]
          set top [tcl::mathfunc::max {*}$cut_edges]
          if {($top - $bottom) % $even_step == 0} {
            error "supply via $name: its cuts span an even multiple of the M4 width"
          }
          set replacement [odb::dbVia_create $block ${name}_bar]
          foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer eq $m4} {
              odb::dbBox_create $replacement $layer [$shape xMin] $bottom [$shape xMax] $top
            } else {
              odb::dbBox_create $replacement $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
          }
        }
        dict set replacements $name $replacement
      }

      set replacement [dict get $replacements $name]
      if {$replacement ne "NULL"} {
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $replacement $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr redrawn
      }
    }
  }
}
puts "bar vias: $redrawn supply vias redrawn with their M4 pad cut to the cuts"
