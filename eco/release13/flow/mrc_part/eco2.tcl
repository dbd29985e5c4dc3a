# Functional change of release 1.2 on the finished partition of release 1.1. A drop now takes the
# dropped remotes' weight power back from the RB whose power was sent before the drop: a sequencer in
# the weight store runs the power pipeline once more per carrier slot on the dropped remotes'
# prefetched weights and sends the correction, and the partition holds the dropped remotes on
# pcfg_misaligned until it is sent. The new netlist is the patched RTL's synthesis with release 1.1's
# scan chains (scripts/eco_scan_netlist.py). The database takes it on where it differs, the new cells
# are placed with every cell of release 1.1 locked, the changed nets are routed again, and antennas
# are repaired as in release 1.1.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb $::env(ECO_FROM).sdc
source $::env(ECO_NETLIST_HOOK)

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

remove_fillers
global_route -start_incremental

# the scan input delay cells stand for hold at each chain's first register, which the netlist
# change must keep although the new netlist's function does not need them
foreach inst [$block getInsts] {
  if {[string match scan_in_delay_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# cells are told apart by their database objects, since a new cell may take the name of one that went
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getId] [[$inst getMaster] getName]
}
set changed [eco_take_netlist $::env(ECO_NETLIST)]
puts "eco2: $changed nets have other pins"

# cells of release 1.1 that stay, cells that came and cells that went
set release {}
set added {}
set after [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  dict set after $id 1
  if {[dict exists $before $id] && [dict get $before $id] eq [[$inst getMaster] getName]} {
    lappend release $inst
  } else {
    lappend added $inst
  }
}
foreach inst $added {
  set id [$inst getId]
  if {[dict exists $before $id]} {
    puts "eco2: [$inst getName] resized by the netlist change from [dict get $before $id] to [[$inst getMaster] getName]"
  }
}
set removed 0
dict for {id master} $before {
  if {![dict exists $after $id]} {
    incr removed
  }
}
puts "eco2: [llength $added] cells added, $removed removed, [llength $release] kept"
if {[llength $added] == 0} {
  error "eco2: the new netlist brought no cell"
}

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
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    puts "eco2: [$inst getName] ([[$inst getMaster] getName]) came [$inst getPlacementStatus], now PLACED"
    $inst setPlacementStatus PLACED
  }
}
place_new $release

# Synthesis leaves fanout to the layout's repair: nets of the new cells may drive more pins than the
# cells' limit of 8. Repair is judged on the placement's estimate of the wires, as in the flow's
# placement stage. The cells of release 1.1 are kept from it, so it only buffers and sizes new cells,
# and its buffers are placed with every other cell locked.
foreach inst $release {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
set repaired_before [llength [$block getInsts]]
repair_design
puts "eco2: repair added [expr {[llength [$block getInsts]] - $repaired_before}] cells"
foreach inst $release {
  $inst setDoNotTouch 0
}
place_new $release

# The new registers take the tree's leaves that the netlist change gave them. A leaf that then drives
# more than 8 pins, the cells' fanout limit, gives its new registers up: they are taken in order of x in
# groups of at most 8, and each group gets a new leaf buffer of the same cell at its centre, driven by
# the nearest parent of leaves of the same clock's tree that drives fewer than 8 pins. The cells of the tree of
# release 1.1 stay as they are.
proc leaf_load {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set moving {}
foreach inst $added {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$clock getNet]]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  if {[leaf_load [$clock getNet]] > 8} {
    regsub {^clkbuf_leaf_[0-9]+_} [[$driver getInst] getName] {} root
    lappend moving [list [lindex [$inst getLocation] 0] $inst $root [$driver getInst]]
  }
}
set moving [lsort -integer -index 0 $moving]
set groups {}
set group {}
foreach entry $moving {
  if {[llength $group] == 8 || ([llength $group] > 0 && [lindex $group 0 2] ne [lindex $entry 2])} {
    lappend groups $group
    set group {}
  }
  lappend group $entry
}
if {[llength $group] > 0} {
  lappend groups $group
}
set index 0
foreach group $groups {
  set root [lindex $group 0 2]
  set model [lindex $group 0 3]
  set x 0
  set y 0
  foreach entry $group {
    lassign [[lindex $entry 1] getLocation] ex ey
    set x [expr {$x + $ex}]
    set y [expr {$y + $ey}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set best NULL
  set distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name] || ![string match "*_$root" $name]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {[leaf_load $output] >= 8} {
      continue
    }
    # a parent of leaves, so that the new leaf's insertion delay is that of the others
    set parent 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        set parent 1
      }
    }
    if {!$parent} {
      continue
    }
    lassign [$inst getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "NULL" || $d < $distance} {
      set best $inst
      set distance $d
    }
  }
  if {$best eq "NULL"} {
    error "eco2: no buffer of the tree of $root with room for a leaf"
  }
  set leaf [odb::dbInst_create $block [$model getMaster] "eco2_clkbuf_leaf_${index}_$root"]
  set leaf_net [odb::dbNet_create $block "eco2_clknet_leaf_${index}_$root"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect [[$best findITerm X] getNet]
  [$leaf findITerm X] connect $leaf_net
  foreach entry $group {
    set clock [[lindex $entry 1] findITerm CLK]
    $clock disconnect
    $clock connect $leaf_net
  }
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  lappend added $leaf
  puts "eco2: [$leaf getName] ([[$model getMaster] getName]) clocks [llength $group] new registers, from\
    [$best getName] [expr {$distance / 1000.0}] um away"
  incr index
}
global_connect
place_new $release
check_placement -verbose
global_connect

# the changed nets are routed again, then antennas repaired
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
