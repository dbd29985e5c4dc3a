# the top's chain segments, at the tail of every chain, stitched by location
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

proc pin_y {block name} {
  set box [lindex [[$block findBTerm $name] getBPins] 0]
  expr {([[$box getBBox] yMin] + [[$box getBBox] yMax]) / 2}
}

set partitions [instances_of $block mrc_part]
set east [lindex $partitions end]
set flops [instances_of $block sg13g2_sdfr*]
if {[llength $flops] < $chains} {
  error "scan: only [llength $flops] scan flops"
}

# Each chain takes one strip of the band, the strips in the order of the
# scan_out pins from south to north, and walks it from east to west.
set outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend outputs [list $chain [pin_y $block "scan_out\[$chain\]"]]
}
set outputs [lmap pair [lsort -integer -index 1 $outputs] { lindex $pair 0 }]
set flops [lsort -integer -command {apply {{a b} { expr {[centre_y $a] - [centre_y $b]} }}} $flops]
set size [expr {int(ceil([llength $flops] / double($chains)))}]
set lockup [$db findMaster sg13g2_dllrq_1]
set tie [$db findMaster sg13g2_tiehi]
set gate [$db findMaster sg13g2_and2_1]
set enable [[$block findBTerm scan_en] getNet]
set strip 0
foreach chain $outputs {
  set slice [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
  set slice [lsort -integer -decreasing -command {apply {{a b} { expr {[centre_x $a] - [centre_x $b]} }}} $slice]
  incr strip

  # the east partition's scan_out feeds a lockup latch, open while the clock is low
  set tail [[$east findITerm "scan_out\[$chain\]"] getNet]
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  set high [odb::dbInst_create $block $tie "scan_lockup_tie_$chain"]
  set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
  [$high findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  set head [odb::dbNet_create $block "scan_segment_$chain"]
  [$east findITerm "scan_out\[$chain\]"] disconnect
  [$east findITerm "scan_out\[$chain\]"] connect $head
  [$latch findITerm D] connect $head
  [$latch findITerm GATE_N] connect [[$east findITerm clk] getNet]
  set net [odb::dbNet_create $block "scan_lockup_out_$chain"]
  [$latch findITerm Q] connect $net

  foreach inst $slice {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm Q] connect $net
    }
  }

  # The scan output stays low while scan_en is, as the east partition's does.
  set out_gate [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
  [$out_gate findITerm A] connect $net
  [$out_gate findITerm B] connect $enable
  [$out_gate findITerm X] connect $tail

  set first [lindex $slice 0]
  set last [lindex $slice end]
  foreach {inst anchor} [list $latch $first $high $first $out_gate $last] {
    $inst setLocation [[$anchor getBBox] xMin] [[$anchor getBBox] yMin]
    $inst setPlacementStatus PLACED
  }
  puts "scan: chain $chain has [llength $slice] flops of the top"
}
global_connect
