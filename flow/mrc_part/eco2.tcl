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
