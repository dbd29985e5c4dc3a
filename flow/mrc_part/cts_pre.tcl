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
