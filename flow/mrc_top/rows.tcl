# rows stop at the macros; the tables' halos are placement blockages
set block [ord::get_db_block]
set saved {}
foreach row [$block getRows] {
  lappend saved [list [$row getName] [$row getSite] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]]
}
# rows stop a site short of the tables, so that their rails keep off the tables' Metal1
cut_rows -halo_width_x 0.48 -halo_width_y 0

# The row cutter also clears the north margin above the partitions, where the remote ports'
# buffers stand, so its rows are put back whole.
set part_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrc_part"} {
    set part_top [expr {max($part_top, [[$inst getBBox] yMax])}]
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $part_top} {
    odb::dbRow_destroy $row
  }
}
foreach entry $saved {
  lassign $entry name site origin orient count spacing
  if {[lindex $origin 1] >= $part_top} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $spacing
  }
}

# The reset synchronizer stands at the centre of the band, so that the reset it releases reaches
# both end partitions over half the strip, as the partition's reset budget assumes. Placed by the
# tool, it went to the west port and its reset ran 4 mm to the east partition. It is placed after
# the rows are cut, since the cutter leaves a row whole where a cell stands in it, and that row's
# rails then ran over the reciprocal tables.
set dbu [$block getDbUnitsPerMicron]
set sync_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_reset_sync.*} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend sync_flops [list [$inst getName] $inst]
  }
}
if {[llength $sync_flops] != 2} {
  error "expected two reset synchronizer flops, found [llength $sync_flops]"
}
set die [$block getDieArea]
set sync_x [expr {round([$die xMax] / 2.0 / (0.48 * $dbu)) * round(0.48 * $dbu)}]
set sync_y [expr {[[$block getCoreArea] yMin] + 22 * round(3.78 * $dbu)}]
set sync_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $sync_y && [$box xMin] <= $sync_x && [$box xMax] > $sync_x} {
    set sync_row $row
  }
}
if {$sync_row eq {}} {
  error "no row at the centre of the band for the reset synchronizer"
}
foreach pair [lsort -index 0 $sync_flops] {
  set inst [lindex $pair 1]
  $inst setOrient [$sync_row getOrient]
  $inst setLocation $sync_x $sync_y
  $inst setPlacementStatus FIRM
  set sync_x [expr {$sync_x + [[$inst getMaster] getWidth] + round(1.92 * $dbu)}]
}

# The registers of the combined sum, where the partial sums of P0 and P1 meet those of P2 and P3, stand
# west of the band's centre beside the gain products and the rounding that they feed. Placed by the
# tool, the I half went east of the centre and the Q half west, and the buses between them crossed
# the centre cut twice, which took it to 721 nets against 654 tracks.
set sum_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_combine\.sum_(i|q)_q\\?\[([0-9]+)\\?\]} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend sum_flops [list [$inst getName] $inst]
  }
}
if {[llength $sum_flops] != 66} {
  error "expected 66 combined-sum registers, found [llength $sum_flops]"
}
set sum_x0 [expr {round(1560 * $dbu / (0.48 * $dbu)) * round(0.48 * $dbu)}]
set per_row 17
set index 0
foreach pair [lsort -dictionary -index 0 $sum_flops] {
  set inst [lindex $pair 1]
  if {$index % $per_row == 0} {
    set sum_y [expr {[[$block getCoreArea] yMin] + (14 + $index / $per_row) * round(3.78 * $dbu)}]
    set sum_row {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $sum_y && [$box xMin] <= $sum_x0 && [$box xMax] > $sum_x0 + round(400 * $dbu)} {
        set sum_row $row
      }
    }
    if {$sum_row eq {}} {
      error "no band row for the combined-sum registers at y [expr {$sum_y / double($dbu)}]"
    }
    set x $sum_x0
  }
  $inst setOrient [$sum_row getOrient]
  $inst setLocation $x $sum_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + round(1.92 * $dbu)}]
  incr index
}
puts "rows: [llength $sum_flops] combined-sum registers placed from x [expr {$sum_x0 / double($dbu)}] um"
