# the obstructions that cut the top's TopMetal1 straps at the partitions
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Where the north margin's rails meet a TopMetal1 strap that the partitions cut, the grid leaves
# a via stack whose TopMetal1 pad is below the layer's width of 1.64 um and joins no strap. The pad
# and the via under it are removed; the margin's rails are fed by the channel straps.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set least [$top_metal getWidth]
set slivers 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set pads {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal && min([$box getDX], [$box getDY]) < $least} {
        lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        incr slivers
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || ![llength $pads]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getTopLayer] ne $top_metal} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach pad $pads {
        lassign $pad x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "grid: $slivers slivers of TopMetal1 removed"
