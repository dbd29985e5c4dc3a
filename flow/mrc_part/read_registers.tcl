# Macro read data reaches its register with a fifth of the period left, so
# each register that a macro output drives, and any buffer that placement put
# in between, stands at that pin on the first rows beside the strip before
# the placement is legalized.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set east [expr {[$inst getOrient] eq "R90"}]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          lappend nets [[$cell findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
        } elseif {[[$load getMTerm] getName] ne "D"} {
          continue
        }
        set width [[$cell getMaster] getWidth]
        if {$east} {
          set x [expr {[$box xMax] + [ord::microns_to_dbu 6.5]}]
        } else {
          set x [expr {[$box xMin] - [ord::microns_to_dbu 6.5] - $width}]
        }
        $cell setLocation $x $y
        incr moved
      }
    }
  }
}
puts "placement: $moved cells on macro read data moved to their pins"
