# The macros' clock pins leave the clock net while the tree is built, so that
# the tree builder balances registers only; they join the register tree after.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]} continue
    if {[string match *BIST* [[$iterm getMTerm] getName]]} continue
    lappend ::macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held back"

# The clock gate on the clock port's own net with the most registers behind it (the lane's gate, with
# 1,704 of them) is moved to 120 um inside the core from the clock pin, straight in from the edge
# the pin stands on. Where global placement left it at the centre of its registers, some 630 um from
# the pin, the tree builder fed it through repeaters from the pin and balanced the rest of the tree to
# that, three levels deeper; beside the pin the port's net drives it directly and its own tree starts
# there. The other gates, with a few registers each, stay by their registers.
proc sinks_behind {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set master [[$load getInst] getMaster]
      if {[string match sg13g2_*lgcp* [$master getName]]} {
        incr count [sinks_behind [$load getInst]]
      } else {
        incr count
      }
    }
  }
  return $count
}
set block [ord::get_db_block]
set widest {}
set widest_sinks 0
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set sinks [sinks_behind $inst]
  if {$sinks > $widest_sinks} {
    set widest $inst
    set widest_sinks $sinks
  }
}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set pin_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set die [$block getDieArea]
set nearest {}
foreach {distance dx dy} [list [expr {$pin_y - [$die yMin]}] 0 1 [expr {[$die yMax] - $pin_y}] 0 -1 \
  [expr {$pin_x - [$die xMin]}] 1 0 [expr {[$die xMax] - $pin_x}] -1 0] {
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set step [list $dx $dy]
  }
}
set inset [expr {120 * [$block getDbUnitsPerMicron]}]
if {$widest ne ""} {
  $widest setLocation [expr {$pin_x + [lindex $step 0] * $inset}] [expr {$pin_y + [lindex $step 1] * $inset}]
  puts "cts: clock gate [$widest getName] ($widest_sinks sinks behind it) moved beside the clock pin to [$widest getLocation]"
}
