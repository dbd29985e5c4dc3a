# Functional change of release 1.1 on the finished partition of release 1.0. The prefetched weights
# of a remote were cleared only when it was enabled anew; they are now also cleared when the
# alignment check drops it. Each remote's clear term of the next-weight registers is the OR gate of
# remote_en_previous and the inverted enable, which gives 1 while no new enable is seen. A gate
# that also takes the drop pulse now drives the loads of that term that lead only to the
# next-weight registers. Every other cell stays where it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb $::env(ECO_FROM).sdc

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_nor2b_1]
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

# the net behind a chain of buffers
proc buffered_from {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  return $net
}

proc is_register {inst} {
  return [regexp {^(sg13g2_sdf|sg13g2_dfr|sg13g2_dll|sg13g2_slgcp|sg13g2_lgcp|RM_)} [[$inst getMaster] getName]]
}

# registers reached from an input pin through logic alone, by their names without escapes
proc cone_registers {iterm} {
  set found {}
  set seen [dict create]
  set pending [list [$iterm getInst]]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[is_register $inst]} {
      lappend found [string map {\\ {}} [$inst getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]] > 0} {
        lappend found "port [$net getName]"
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return $found
}

# the clear term of each remote
set touched {}
set added {}
for {set remote 0} {$remote < 4} {incr remote} {
  set previous [$block findNet "u_wstore.remote_en_previous\[$remote\]"]
  set dropped [$block findNet "u_align.dropped\[$remote\]"]
  set enable [$block findNet "u_cfg.remote_en\[$remote\]"]
  foreach net [list $previous $dropped $enable] name {remote_en_previous dropped remote_en} {
    if {$net eq "NULL"} {
      error "eco1: no net $name of remote $remote"
    }
  }

  set term NULL
  foreach iterm [$previous getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_or2_* [[$inst getMaster] getName]]} {
      continue
    }
    set other [$inst findITerm [expr {[$iterm getMTerm] eq [[$inst getMaster] findMTerm A] ? "B" : "A"}]]
    set inverter [driver_of [$other getNet]]
    if {$inverter ne "NULL" && [string match sg13g2_inv_* [[[$inverter getInst] getMaster] getName]]
        && [[buffered_from [[[$inverter getInst] findITerm A] getNet]] getName] eq [$enable getName]} {
      set term [[$inst findITerm X] getNet]
    }
  }
  if {$term eq "NULL"} {
    error "eco1: no clear term of remote $remote"
  }

  # loads of the term that lead only to this remote's next-weight registers
  set moved {}
  foreach iterm [$term getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set registers [cone_registers $iterm]
    set others [lsearch -all -inline -not -glob $registers "u_wstore.next\\\[*\\\]\\\[$remote\\\]\\\[*"]
    if {[llength $others] == 0} {
      lappend moved $iterm
    } else {
      puts "eco1: remote $remote keeps [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$term getName],\
        [llength $registers] registers, such as [lindex $others 0]"
    }
  }
  if {[llength $moved] == 0} {
    error "eco1: no load of [$term getName] leads to the next-weight registers of remote $remote"
  }

  # the new gate: 1 while neither a new enable nor a drop is seen, at the centre of its loads
  set keep [odb::dbNet_create $block "eco1_next_keep\[$remote\]"]
  set gate [odb::dbInst_create $block $gate_master "eco1_next_keep_$remote"]
  [$gate findITerm A] connect $dropped
  [$gate findITerm B_N] connect $term
  [$gate findITerm Y] connect $keep
  set x 0
  set y 0
  foreach iterm $moved {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    puts "eco1: remote $remote moves [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from\
      [$term getName] to [$keep getName]"
    $iterm disconnect
    $iterm connect $keep
  }
  $gate setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $gate setPlacementStatus PLACED
  lappend added $gate
  lappend touched $term $dropped $keep
}
global_connect

# only new cells move; the cells of release 1.0 are locked, and placed again afterwards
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
foreach gate $added {
  set box [$gate getBBox]
  puts "eco1: [$gate getName] placed at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}])"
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
  puts "eco1: antenna round $round, $violations violations"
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
