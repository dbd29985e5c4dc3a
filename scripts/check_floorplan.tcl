# usage: openroad -exit -no_init scripts/check_floorplan.tcl
# with CHECK_DEF (placed DEF), CHECK_CONFIG (flow settings), CHECK_LEFS (technology LEF first)
set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

proc finish {} {
  global passed failed
  puts "floorplan check: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# inputs
foreach name {CHECK_DEF CHECK_CONFIG CHECK_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 inputs "$name is not set"
    finish
  }
}
set missing {}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_CONFIG) $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
result [expr {[llength $missing] == 0}] inputs "missing: [expr {[llength $missing] ? $missing : {none}}]"
if {[llength $missing]} {
  finish
}

# flow settings, as 'export NAME = value' lines
set settings {}
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    result 0 "setting $name" "not found in $::env(CHECK_CONFIG)"
    finish
  }
  dict get $settings $name
}

# routing layers: signals on Metal2 to TopMetal1, TopMetal2 for power alone
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
result [expr {$low eq "Metal2" && $high eq "TopMetal1"}] routing_layers "signals on $low to $high"
set channel_setting [setting TOP_CHANNEL]
result [expr {$channel_setting > 0 && $channel_setting <= 40.0}] channel_setting "TOP_CHANNEL $channel_setting um, at most 40"
set band_setting [setting TOP_BAND]
result [expr {$band_setting >= 150.0 && $band_setting <= 170.0}] band_setting "TOP_BAND $band_setting um, 150 to 170"

# the placed design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {([$die yMax] - [$die yMin]) / $dbu}]

# strip outline
set area [expr {$width * $height / 1e6}]
set aspect [expr {$width / $height}]
result [expr {$area <= 7.0}] outline_area [format "%.3f mm2, at most 7" $area]
result [expr {$aspect >= 4.0}] outline_aspect [format "%.2f to 1, at least 4" $aspect]

# partitions in a row along the north edge, R0, west to east by name
set partitions {}
set tables {}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mrc_part"} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {[string match RM_IHPSG13_1P_256x16* $master]} {
    lappend tables [list [$inst getName] $inst]
  } elseif {[[$inst getMaster] getType] eq "CORE" || [string match "CORE*" [[$inst getMaster] getType]]} {
    lappend cells $inst
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] { lindex $pair 1 }]
set tables [lmap pair [lsort -dictionary -index 0 $tables] { lindex $pair 1 }]
result [expr {[llength $partitions] == 4}] partitions "[llength $partitions] instances of mrc_part"
result [expr {[llength $tables] == 2}] tables "[llength $tables] reciprocal table macros"
if {[llength $partitions] != 4 || [llength $tables] != 2} {
  finish
}

set status_ok 1
foreach inst [concat $partitions $tables] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set status_ok 0
  }
}
result $status_ok macros_fixed "every macro is placed and fixed"

set orient_ok 1
foreach inst $partitions {
  if {[$inst getOrient] ne "R0"} {
    set orient_ok 0
  }
}
result $orient_ok partition_orientation "[lmap inst $partitions { $inst getOrient }]"
set orient_ok 1
foreach inst $tables {
  if {[$inst getOrient] ne "MX"} {
    set orient_ok 0
  }
}
result $orient_ok table_orientation "[lmap inst $tables { $inst getOrient }], pins facing the band"

set band [expr {[[[lindex $partitions 0] getBBox] yMin] / $dbu}]
set top [expr {[[[lindex $partitions 0] getBBox] yMax] / $dbu}]
set row_ok 1
set previous ""
set gaps {}
foreach inst $partitions {
  set box [$inst getBBox]
  if {abs([$box yMin] / $dbu - $band) > 0.01 || [$die yMax] / $dbu - [$box yMax] / $dbu > 20.0} {
    set row_ok 0
  }
  if {$previous ne ""} {
    lappend gaps [expr {([$box xMin] - [$previous xMax]) / $dbu}]
  }
  set previous $box
}
result $row_ok partition_row "one row at y = $band um, within 20 um of the north edge"
set gap_ok [expr {[llength $gaps] == 3}]
foreach gap $gaps {
  if {$gap <= 0 || $gap > 40.0} {
    set gap_ok 0
  }
}
result $gap_ok channels "[lmap gap $gaps { format %.2f $gap }] um, each above 0 and at most 40"
result [expr {$band >= 150.0 && $band <= 170.0}] band [format "%.2f um along the south edge" $band]

# reciprocal tables side by side at the east end of the band, clear of the centre's bus wires
set centre [expr {$width / 2}]
set west [[lindex $tables 0] getBBox]
set east [[lindex $tables 1] getBBox]
set table_ok [expr {[$west xMax] <= [$east xMin] && $width - [$east xMax] / $dbu < 5.0
  && [$west xMin] / $dbu > $width - 600.0
  && [$west yMax] / $dbu < $band - 20.0 && [$east yMax] / $dbu < $band - 20.0}]
result $table_ok table_places "at the east end, within 600 um of the edge, at least 20 um below the partitions"

# keep-outs: no cell in the partition row, the channels or a table's halo
set halo 5.0
set intruders 0
set cell_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
  if {[$box yMax] / $dbu > $band + 0.001 && [$box yMin] / $dbu < $top - 0.001} {
    incr intruders
    continue
  }
  foreach table $tables {
    set keep [$table getBBox]
    if {[$box xMax] > [$keep xMin] - $halo * $dbu && [$box xMin] < [$keep xMax] + $halo * $dbu
        && [$box yMax] > [$keep yMin] - $halo * $dbu && [$box yMin] < [$keep yMax] + $halo * $dbu} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] keep_outs "$intruders cells beside the partitions, in the channels or in table halos"
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach table $tables {
    set keep [$table getBBox]
    if {[$box xMin] <= [$keep xMin] - $halo * $dbu + 1 && [$box xMax] >= min([$keep xMax] + $halo * $dbu, [$die xMax]) - 1
        && [$box yMin] <= [$keep yMin] + 1 && [$box yMax] >= [$keep yMax] + $halo * $dbu - 1} {
      incr blocked
    }
  }
}
result [expr {$blocked == 2}] halos "$blocked of 2 table halos held by placement blockages"

# utilization of the band, tables and their halos aside
set free [expr {$width * $band}]
foreach table $tables {
  set box [$table getBBox]
  set free [expr {$free - ([$box getDX] / $dbu + 2 * $halo) * ([$box getDY] / $dbu + $halo)}]
}
set utilization [expr {100.0 * $cell_area / $free}]
result [expr {[llength $cells] > 0 && $utilization <= 65.0}] utilization [format "%.1f%% of the band, at most 65" $utilization]

# pin sides
set edge_ok 1
set wrong {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name:unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[string match rem_* $name]} {
    set side north
    lappend north [list $name $x]
  } elseif {[string match out_* $name] || [string match cfg_* $name]} {
    set side south
  } else {
    set side west
  }
  switch $side {
    north { set ok [expr {$y >= $height - 1.0}] }
    south { set ok [expr {$y <= 1.0 && abs($x - $centre) <= 200.0}] }
    west { set ok [expr {$x <= 1.0 && $y <= $band}] }
  }
  if {!$ok} {
    lappend wrong "$name:[format %.1f,%.1f $x $y]"
  }
}
result [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] ports off their edge [lrange $wrong 0 5]"

# remote streams above their partitions, in remote order west to east
set order_ok [expr {[llength $north] == 672}]
set last -1.0
for {set remote 0} {$remote < 16} {incr remote} {
  set xs {}
  foreach pair $north {
    lassign $pair name x
    if {[regexp {^rem_data\[(\d+)\]$} $name -> bit] && $bit / 40 == $remote} {
      lappend xs $x
    } elseif {[regexp {^rem_(valid|ready)\[(\d+)\]$} $name -> kind bit] && $bit == $remote} {
      lappend xs $x
    }
  }
  set xs [lsort -real $xs]
  set part [[lindex $partitions [expr {$remote / 4}]] getBBox]
  if {[llength $xs] != 42 || [lindex $xs 0] < $last
      || [lindex $xs 0] < [$part xMin] / $dbu || [lindex $xs end] > [$part xMax] / $dbu} {
    set order_ok 0
  }
  set last [lindex $xs end]
}
result $order_ok remote_order "16 remotes of 42 pins, each above its partition, west to east"

# scan: the top's flops are scan flops, stitched into eight segments ending in lockup latches
set plain 0
set scan {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfr* $master]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend scan $inst
  }
}
result [expr {$plain == 0 && [llength $scan] > 0}] scan_flops "[llength $scan] scan flops, $plain plain flops"

# loads of a net, through the buffers and inverters that repair puts in
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set out [[$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]] getNet]
      if {$out ne "NULL"} {
        set found [concat $found [loads_through_buffers $out]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# whether a net reaches a port of the given name through a few cells of logic and no register;
# repair rebuilds the gate that holds scan_out low, so the gate is found by its place, not its name
proc reaches_port {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock] || [string match {sg13g2_[sd][df]*} [$master getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# each chain leaves the east partition through a lockup latch, walks the band's flops and ends at
# scan_out through the gate that holds it low
set from [lindex $partitions end]
set chained 0
set chain_ok 1
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set iterm [$from findITerm "scan_out\[$chain\]"]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set latched 0
  if {$net ne "NULL"} {
    foreach load [loads_through_buffers $net] {
      if {[[[$load getInst] getMaster] getName] eq "sg13g2_dllrq_1" && [[$load getMTerm] getName] eq "D"} {
        set net [[[$load getInst] findITerm Q] getNet]
        set latched 1
      }
    }
  }
  set length 0
  set ended 0
  while {$latched && $net ne "NULL" && $length <= [llength $scan]} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set next [[[$load getInst] findITerm Q] getNet]
        incr length
      }
    }
    if {$next eq "" && [reaches_port $net "scan_out\[$chain\]" 8]} {
      set ended 1
    }
    if {$ended || $next eq ""} {
      break
    }
    set net $next
  }
  if {!$ended || $length == 0} {
    set chain_ok 0
  }
  lappend lengths $length
  incr chained $length
}
result [expr {$chain_ok && $chained == [llength $scan]}] scan_chains \
  "segments of $lengths flops from the east partition's lockup latches to scan_out, $chained of [llength $scan]"

finish
