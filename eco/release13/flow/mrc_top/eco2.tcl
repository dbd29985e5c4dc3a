# Functional change of release 1.2 on the finished strip of release 1.1. A partition now holds a dropped
# remote's bit of pcfg_misaligned until it has taken the remote's weight power back, and the combiner
# issues no read while any of the sixteen bits is high. The read issue is the output of the gate whose
# net, behind buffers and pairs of inverters, is the D input of u_align_ctrl.align_go: an a21oi, whose
# B1 input alone sets the issue low. Four nor4 gates, one beside each partition's bits, and a nand4 give
# the hold, and an or2 adds it to B1, whose path has more slack than the a21oi's A inputs. A diode stands beside each new gate input that a
# partition output drives, as at the strip's other such loads. The far partitions' gates reach the
# issue gate through buffers at most 600 um apart, the first beside the nor4. Every other cell stays where it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb $::env(ECO_FROM).sdc

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
global_route -start_incremental
set release [$block getInsts]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $name of $master"
  }
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# the read issue: the D net of align_go, followed back through buffers and inverter pairs
set go NULL
foreach inst [$block getInsts] {
  if {[string match {u_align_ctrl.align_go$*} [string map {\\ {}} [$inst getName]]]} {
    set go $inst
  }
}
if {$go eq "NULL"} {
  error "eco2: no register align_go"
}
set issue [[$go findITerm D] getNet]
set inverted 0
while 1 {
  set driver [driver_of $issue]
  if {$driver eq "NULL"} {
    error "eco2: the issue net [$issue getName] has no driver"
  }
  set master [[$driver getInst] getMaster]
  if {[string match sg13g2_buf_* [$master getName]]} {
    set issue [[[$driver getInst] findITerm A] getNet]
  } elseif {[string match sg13g2_inv_* [$master getName]]} {
    set inverted [expr {!$inverted}]
    set issue [[[$driver getInst] findITerm A] getNet]
  } else {
    break
  }
}
if {$inverted} {
  error "eco2: the issue net [$issue getName] is the inverse of align_go's D input"
}
if {![string match sg13g2_a21oi_* [$master getName]]} {
  error "eco2: the issue net [$issue getName] comes from [$master getName], not an a21oi"
}
set root [$driver getInst]
set stop [$root findITerm B1]
set loads [list $stop]
puts "eco2: issue net [$issue getName] from [$root getName] ([$master getName]), B1 on [[$stop getNet] getName]"

# the hold: one nor4 beside each partition's four bits, a nand4 at the issue gate
lassign [centre $loads] centre_x centre_y
set step 600000
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrc_part"} {
    lappend parts $inst
  }
}
if {[llength $parts] != 4} {
  error "eco2: [llength $parts] partitions"
}
set added {}
set touched {}
set diode [$db findMaster sg13g2_antennanp]
set hold_inputs {}
set index 0
foreach part [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $parts] {
  set gate [new_cell sg13g2_nor4_2 eco2_hold_part_$index]
  set pins {}
  foreach bit {0 1 2 3} pin {A B C D} {
    set iterm [$part findITerm "pcfg_misaligned\[$bit\]"]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco2: no net on [$part getName]/pcfg_misaligned\[$bit\]"
    }
    [$gate findITerm $pin] connect [$iterm getNet]
    lappend pins $iterm
    lappend touched [$iterm getNet]
  }
  set none [new_net "eco2_hold_none_$index"]
  [$gate findITerm Y] connect $none
  lappend touched $none
  lassign [centre $pins] x y
  set y [expr {$y - 20000}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend added $gate
  # buffers along the way to the issue gate, the first beside the gate
  set count [expr {int(ceil(abs($centre_x - $x) / double($step)))}]
  for {set k 0} {$k < $count} {incr k} {
    set buffer [new_cell sg13g2_buf_8 eco2_hold_buffer_${index}_$k]
    [$buffer findITerm A] connect $none
    set none [new_net "eco2_hold_none_${index}_$k"]
    [$buffer findITerm X] connect $none
    lappend touched $none
    $buffer setLocation [expr {$x + ($centre_x - $x) * $k / $count}] [expr {$y + ($centre_y - $y) * $k / $count}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  lappend hold_inputs $none
  # a diode beside each of its inputs, which a partition output drives
  foreach pin {A B C D} {
    set cell [new_cell sg13g2_antennanp eco2_antenna_${index}_$pin]
    [$cell findITerm A] connect [[$gate findITerm $pin] getNet]
    $cell setLocation $x [expr {$y - 20000}]
    $cell setPlacementStatus PLACED
    lappend added $cell
  }
  incr index
}

set x $centre_x
set y $centre_y
set any [new_cell sg13g2_nand4_1 eco2_hold_any]
foreach net $hold_inputs pin {A B C D} {
  [$any findITerm $pin] connect $net
}
set hold [new_net eco2_hold_net]
[$any findITerm Y] connect $hold
set gated [new_cell sg13g2_or2_1 eco2_issue_stop]
set stop_net [$stop getNet]
[$gated findITerm A] connect $stop_net
[$gated findITerm B] connect $hold
set issue_held [new_net eco2_issue_stop_net]
[$gated findITerm X] connect $issue_held
$stop disconnect
$stop connect $issue_held
lappend touched $stop_net
foreach cell [list $any $gated] {
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend added $cell
}
lappend touched $hold $issue_held
global_connect

# only new cells move; the cells of release 1.1 are locked, and placed again afterwards
proc place_new {release} {
  set locked {}
  foreach inst $release {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new $release
foreach cell $added {
  set box [$cell getBBox]
  puts "eco2: [$cell getName] placed at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}])"
}
check_placement

# the touched nets are routed again, then antennas repaired
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco2: antenna round $round, $violations violations"
  if {$violations == 0} {
    break
  }
  repair_antennas
  place_new $release
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
