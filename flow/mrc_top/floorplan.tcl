set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set band $::env(TOP_BAND)
set channel $::env(TOP_CHANNEL)

# cell rows from the inset edges
# The floorplan snaps the core to whole rows from the die's origin, which costs a row at the south
# and one at the north, so the core and its rows are made again from the inset.
set inset [expr {round($::env(TOP_ROW_INSET) * $dbu)}]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_count [$first_row getSiteCount]
set row_height [$site getHeight]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set core [odb::Rect]
$core init [$die xMin] $inset [$die xMax] [expr {[$die yMax] - $inset}]
$block setCoreArea $core
set row_count [expr {([$die yMax] - 2 * $inset) / $row_height}]
for {set index 0} {$index < $row_count} {incr index} {
  odb::dbRow_create $block ROW_$index $site [$die xMin] [expr {$inset + $index * $row_height}] \
    [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [$site getWidth]
}
set core_bottom [expr {$inset / double($dbu)}]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc instances_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# partitions in a row along the north edge, west to east by name
set partitions [instances_of $block mrc_part]
if {[llength $partitions] != 4} {
  error "expected four mrc_part instances, found [llength $partitions]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set index 0
foreach inst $partitions {
  set x [snap [expr {$index * ($part_width + $channel)}] 0.48]
  place_at $inst $x $band R0
  incr index
}

# The reciprocal tables stand side by side at the east end of the south edge, pins facing north.
# Beside the centre they closed three quarters of the band's Metal3 where the most bus wires cross.
set tables [instances_of $block RM_IHPSG13_1P_256x16*]
if {[llength $tables] != 2} {
  error "expected two reciprocal table macros, found [llength $tables]"
}
set table_width [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[lindex $tables 0] getMaster] getHeight] / double($dbu)}]
set table_gap 20.16
set east_x [expr {floor(($die_width - $table_width) / 0.48) * 0.48}]
set west_x [snap [expr {$east_x - $table_gap - $table_width}] 0.48]
place_at [lindex $tables 0] $west_x $core_bottom MX
place_at [lindex $tables 1] $east_x $core_bottom MX

# rows in the band and in the north margin, where the remote ports' buffers stand
# The row that would cross the partitions' edge goes too, and the partition pins are reached
# through the space it leaves.
set part_top [expr {$band + $part_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($part_top * $dbu) && [$box yMax] >= round($band * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# keep-outs: the partition row with its channels, and a halo around each table
proc blockage {block dbu x0 y0 x1 y1} {
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set table_halo 5.0
blockage $block $dbu 0 $band $die_width $part_top
foreach inst $tables {
  set box [$inst getBBox]
  blockage $block $dbu [expr {[$box xMin] / double($dbu) - $table_halo}] 0 \
    [expr {min([$box xMax] / double($dbu) + $table_halo, $die_width)}] [expr {[$box yMax] / double($dbu) + $table_halo}]
}

source $::env(TOP_FLOW)/pins.tcl

# The row along the south edge stays empty under the pin cluster: a cell placed there had its
# pins shut in by the port shapes at the die's edge, and the router found no way in.
set south_low {}
set south_high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == 0 && [$box xMax] < [[[lindex $tables 0] getBBox] xMin]} {
      lappend south_low [$box xMin]
      lappend south_high [$box xMax]
    }
  }
}
if {[llength $south_low] == 0} {
  error "no pins on the south edge"
}
set south_row [expr {($core_bottom + 3.78) * $dbu}]
odb::dbBlockage_create $block [expr {[tcl::mathfunc::min {*}$south_low] - round(5 * $dbu)}] 0 \
  [expr {[tcl::mathfunc::max {*}$south_high] + round(5 * $dbu)}] [expr {round($south_row)}]
