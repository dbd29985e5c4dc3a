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
