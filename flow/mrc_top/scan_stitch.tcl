# the top's chain segments, between the second and third partitions, stitched by location
set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

proc instances_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

set partitions [instances_of $block mrc_part]
set from [lindex $partitions 1]
set to [lindex $partitions 2]
set flops [instances_of $block sg13g2_sdfr*]
if {[llength $flops] < $chains} {
  error "scan: only [llength $flops] scan flops"
}

# deal the flops into slices west to east, and walk each slice in a snake over the rows
set flops [lsort -integer -command {apply {{a b} { expr {[centre_x $a] - [centre_x $b]} }}} $flops]
set size [expr {int(ceil([llength $flops] / double($chains)))}]
set lockup [$db findMaster sg13g2_dllrq_1]
set tie [$db findMaster sg13g2_tiehi]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  set row_height 3780
  set slice [lsort -command {apply {{a b} {
    set ra [expr {[centre_y $a] / 7560}]
    set rb [expr {[centre_y $b] / 7560}]
    if {$ra != $rb} { return [expr {$ra - $rb}] }
    if {$ra % 2} { return [expr {[centre_x $b] - [centre_x $a]}] }
    expr {[centre_x $a] - [centre_x $b]}
  }}} $slice]

  # the second partition's scan_out drives the first flop of the slice
  set source [[$from findITerm "scan_out\[$chain\]"] getNet]
  set sink [$to findITerm "scan_in\[$chain\]"]
  $sink disconnect
  set net $source
  foreach inst $slice {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm Q] connect $net
    }
  }

  # a lockup latch, open while the clock is low, ends the segment
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  set high [odb::dbInst_create $block $tie "scan_lockup_tie_$chain"]
  set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
  [$high findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$from findITerm clk] getNet]
  set out [odb::dbNet_create $block "scan_segment_$chain"]
  [$latch findITerm Q] connect $out
  $sink connect $out
  set last [lindex $slice end]
  foreach inst [list $latch $high] {
    $inst setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $inst setPlacementStatus PLACED
  }
  puts "scan: chain $chain has [llength $slice] flops of the top"
}
global_connect
