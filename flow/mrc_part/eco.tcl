# A round of repair on the routed database, timed with the parasitics of
# sign-off's extraction, then routed incrementally. Sign-off times one
# corner a session, and so does each round: setup, slew and capacitance at
# the slow corner, hold at the fast one.
source $::env(SCRIPTS_DIR)/load.tcl

# sign-off's functional mode, with the scan controls held and the tree built
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
set up [string repeat ../ [expr {[llength [file split [file normalize $::env(RESULTS_DIR)]]] - 1}]]
load_design $::env(ECO_FROM).odb $up[string trimleft [file normalize $::env(ECO_SDC)] /]
set corner $::env(CORNERS)
read_spef $::env(ECO_SPEF_DIR)/$corner.spef
set_propagated_clock [all_clocks]

# The port budgets take their reference register when the constraints are read. Read before the
# parasitics, they took another register than sign-off does, and a cfg_data path that read +0.03 ns
# here missed by 0.04 ns at sign-off, so the constraints are read again on the extracted wires.
read_sdc $up[string trimleft [file normalize $::env(ECO_SDC)] /]
set_propagated_clock [all_clocks]

proc report_eco {stage} {
  puts "== eco $stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 10 -format end -digits 3
  report_checks -path_delay min -group_path_count 5 -format end -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_eco "$corner before"

# A net whose extraction left a pin apart from the rest of the net is routed again with its
# driver one drive strength up, since the router draws the same wires again on the same pins,
# and the legalizer took a moved driver back to its place.
set reroute {}
set stream [open $::env(ECO_SPEF_DIR)/opens.txt]
foreach name [split [string trim [read $stream]] \n] {
  if {$name ne ""} {
    lappend reroute $name
  }
}
close $stream

remove_fillers
global_route -start_incremental
foreach name $reroute {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to route again"
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} {
    error "eco: net $name has no driving cell"
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> family strength]} {
    error "eco: no drive strength in $master"
  }
  set stronger NULL
  foreach candidate {2 4 8 16} {
    if {$candidate > $strength} {
      set stronger [[ord::get_db] findMaster $family$candidate]
      if {$stronger ne "NULL"} {
        break
      }
    }
  }
  if {$stronger eq "NULL"} {
    error "eco: no stronger cell than $master"
  }
  $driver swapMaster $stronger
  foreach iterm [$driver getITerms] {
    set touched [$iterm getNet]
    if {$touched ne "NULL" && [$touched getSigType] eq "SIGNAL" && [$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
  }
  puts "eco: net $name routed again, [$driver getName] from $master to [$stronger getName]"
}

# The scan stitch puts the scan output gates on scan_en's port net, ahead of its input buffer.
# Since the shift mode times scan_en, they go behind the buffer, as the port checks want.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set inside NULL
set gates 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match input* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set inside [[$inst findITerm X] getNet]
  }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    incr gates
  }
}
if {$gates > 0 && $inside eq "NULL"} {
  error "eco: scan_en has no input buffer"
}
# Where the input buffer's loads and the gates together would pass the Liberty's fanout limit of 8,
# which the repairs before routing leave unchecked on a net held by case analysis, the gates go
# behind a buffer of their own, placed at their centre.
set target $inside
if {$gates > 0 && [llength [$inside getITerms]] - 1 + $gates > 8} {
  set x 0
  set y 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / $gates}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / $gates}]
    }
  }
  set target [odb::dbNet_create $block scan_en_gates]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_en_gates_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $inside
  [$buffer findITerm X] connect $target
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  puts "eco: scan_en_gates_buffer behind the input buffer of scan_en, which drives\
    [expr {[llength [$inside getITerms]] - 1}] loads with it"
}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $target
    puts "eco: [$inst getName]/[[$iterm getMTerm] getName] moved behind the input buffer of scan_en"
    foreach net [list $port_net $inside] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# No repair_design here: on a routed database it judged slew by estimated wires, found 177
# violations where the extraction had one, and put 3,621 buffers into 3,449 nets.
if {$corner eq "slow"} {
  puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
    [sta::max_fanout_violation_count] fanout violations on the extraction"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement
check_placement
global_route -end_incremental
report_eco "$corner repaired"

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
