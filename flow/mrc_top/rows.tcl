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
