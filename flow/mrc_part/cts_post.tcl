set block [ord::get_db_block]

proc behind_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
}

proc fanout {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# ungated registers of the tree
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] || [behind_gate [$clock getNet]]} continue
  lappend registers $clock
}

# Each macro gets a clock buffer of its own at its clock pins, fed two tree
# levels above the leaf of its nearest register. The macro is then clocked
# ahead of the read-data registers at its pins, which gives its read data
# that time and asks that much less hold delay on its inputs. A tree buffer
# of strength 1 or 2 is passed over, since the wire to the macro's pins
# made one of them clock its macro 0.5 ns late.
set pins [dict create]
foreach entry $::macro_clock_pins {
  dict lappend pins [[[lindex $entry 0] getInst] getName] [lindex $entry 0]
}
dict for {name macro_pins} $pins {
  lassign [[lindex $macro_pins 0] getAvgXY] found px py
  set ranked [lsort -real -index 0 [lmap clock $registers {
    lassign [[$clock getInst] getLocation] x y
    list [expr {abs($x - $px) + abs($y - $py)}] $clock
  }]]
  foreach candidate $ranked {
    set leaf [[lindex $candidate 1] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    set upper [$parent getFirstOutput]
    if {$upper ne "NULL"} {
      set driver $upper
      set parent [[[$driver getInst] findITerm A] getNet]
    }
    set source [[$parent getFirstOutput] getInst]
    regexp {_(\d+)$} [[$source getMaster] getName] -> strength
    if {[fanout $parent] < 8 && $strength >= 4} break
  }
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "macro_clock_buffer_[incr ::macro_clock_count]"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach pin $macro_pins { $pin connect $net }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked by [$buffer getName] from [$parent getName]"
}

# Port budgets follow the mean register arrival once the tree is built.
set ::clock_tree_built 1
source $::env(PART_SDC)

# The placement estimate leads the wires at the macros' pins round the
# strips, so it overstates their delay and hides hold misses into the
# macros that the extracted wires show. Hold into the macros is therefore
# repaired here, and at global routing, with 0.5 ns of margin of its own.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_clocks {*}[get_pins "[$inst getName]/?_CLK"] }
}
set_clock_uncertainty -hold 0.55 $macro_clocks
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
