# The partition's abstract carries no antenna values, so the router can't see the gates inside it, nor
# the long wires that its pins drive into the top's gates. A diode stands beside each partition input
# and beside each top gate input that a partition output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block master net x y name} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrc_part"} {
    continue
  }
  set part_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }

    # partition input: a diode at its pin, in the rows just outside the partition
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set y [expr {[$box yMin] > ([$part_box yMin] + [$part_box yMax]) / 2 ? [$part_box yMax] : [$part_box yMin] - 3780}]
      add_diode $block $diode $net [$box xMin] $y "antenna_[incr count]"
      continue
    }

    # partition output: a diode beside each gate that it drives
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {$gate eq $inst || ![$load isInputSignal] || [[$gate getMaster] getType] eq "BLOCK"} {
        continue
      }
      set box [$gate getBBox]
      add_diode $block $diode $net [$box xMax] [$box yMin] "antenna_[incr count]"
    }
  }
}
puts "antennas: $count diodes at the partitions' pins and loads"
global_connect
detailed_placement
check_placement -verbose
