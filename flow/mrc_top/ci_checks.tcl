# flow checks on the last step that a level reached; one line 'CHECK name value' each
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STEP).odb $::env(CHECK_STEP).sdc
set block [ord::get_db_block]
set routed [expr {[string match 5_* $::env(CHECK_STEP)] || [string match 6_* $::env(CHECK_STEP)]}]

# constraints that match nothing, read again as the flow reads them
if {[string match 4_* $::env(CHECK_STEP)] || $routed} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
with_output_to_variable text { read_sdc $::env(CHECK_SDC) }
set unmatched 0
foreach line [split $text \n] {
  if {[regexp -nocase {not found|matches nothing|no objects|no such} $line]} {
    incr unmatched
    puts "unmatched: $line"
  }
}
puts "CHECK unmatched_constraints $unmatched"

# unconstrained endpoints
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set unconstrained 0
foreach line [split $text \n] {
  if {[regexp {There (are|is) (\d+) unconstrained} $line -> verb count]} {
    incr unconstrained $count
  }
}
puts $text
puts "CHECK unconstrained_endpoints $unconstrained"

# macros inside the die, on the manufacturing grid, apart from one another
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] eq "NONE" || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
      || [$box xMin] % $grid || [$box yMin] % $grid} {
    incr illegal
    puts "illegal macro: [$inst getName]"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      incr illegal
      puts "overlapping macros: [$inst getName] [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  incr illegal
  puts "check_placement: $message"
}
puts "CHECK illegal_macros $illegal"

# supplies joined to the grid
set cut 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      incr cut
      puts "supply [$net getName]: $message"
    }
  }
}
puts "CHECK unconnected_supplies $cut"

# nets left without wires once routed
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "CHECK unrouted_nets $unrouted"

  # markers that the router left, from its own report
  set markers -1
  if {[file readable $::env(CHECK_DRC)]} {
    set handle [open $::env(CHECK_DRC)]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  } else {
    puts "router report missing: $::env(CHECK_DRC)"
  }
  puts "CHECK router_drc $markers"
}

# A finished level is timed on the extraction of each corner, as sign-off extracts it; other
# routed steps on the flow's own, which reaches the timer only through a parasitics file.
if {$routed && [info exists ::env(CHECK_SPEF_DIR)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF_DIR)/$corner.spef
  }
  puts "parasitics: $::env(CHECK_SPEF_DIR)/slow.spef and fast.spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) ci_checks.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The port budgets take their reference register when the constraints are read, so on a routed
# level they are read again on its parasitics, as sign-off reads them.
if {$routed} {
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
}

# worst slack at both corners, with the committed constraints alone: the flow's
# own hold margin on the macros' clock pins is taken back to the clock's
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_clocks {*}[get_pins -quiet "[$inst getName]/?_CLK"] }
}
if {[llength $macro_clocks] > 0} {
  set_clock_uncertainty -hold 0.05 $macro_clocks
}
puts "CHECK setup_slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "CHECK hold_slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
