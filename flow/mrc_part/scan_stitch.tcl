set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops by position
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# Each chain takes one of eight columns of equal count, west to east. It runs
# north through the west half of its column and back south through the east
# half, so both of its ends lie near the south edge.
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $column] / 2}]
  set north [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $column $half end]]

  # The scan input may change right at the clock edge, and the estimated
  # wire from the pin hides how short that path is, so a delay cell stands
  # ahead of the first flop.
  set first [lindex $north 0 2]
  set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] "scan_in_delay_$chain"]
  [$delay findITerm A] connect [port_net $block "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_delayed_$chain"]
  [$delay findITerm X] connect $previous
  $delay setLocation {*}[$first getLocation]
  $delay setPlacementStatus PLACED

  foreach flop [concat $north $south] {
    set inst [lindex $flop 2]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst Q]
  }

  # The scan output is tied low in the source: drop its tie cell.
  set out [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }

  # Lockup latch, open while the clock is low, so that the next segment's
  # first flop samples the last bit half a period later. The tie's net is
  # named apart from the tie, since a netlist can't hold both under one name.
  set last $inst
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
  set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_high_$chain"]
  set high_net [odb::dbNet_create $block "scan_lockup_high_${chain}_net"]
  [$high findITerm L_HI] connect $high_net
  [$latch findITerm RESET_B] connect $high_net
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]

  # The scan output stays low while scan_en is, as the source ties it, and a
  # buffer drives the port.
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
  set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_net"]
  [$latch findITerm Q] connect $latch_net
  [$gate findITerm A] connect $latch_net
  [$gate findITerm B] connect [port_net $block scan_en]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_net"]
  [$gate findITerm X] connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $out
  lassign [$last getLocation] x y
  foreach cell [list $latch $high $gate $buffer] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts "scan: chain $chain holds [llength $column] flops, ends in [$latch getName]"
}
