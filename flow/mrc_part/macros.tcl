set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.48
set row_height 3.78
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# macros by kind, in instance order
set alignment {}
set weights {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_256x32* $master]} { lappend alignment $inst }
  if {[string match RM_IHPSG13_1P_256x48* $master]} { lappend weights $inst }
}
if {[llength $alignment] != 2 || [llength $weights] != 4} {
  error "expected two alignment and four weight macros, found [llength $alignment] and [llength $weights]"
}

proc snap {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Three rotated strips on each side, pins facing the centre. The alignment
# strip stands against the outer edge under the north edge. The first weight
# strip stands on the south edge and the second under the north edge, so that
# each pin edge faces open rows for most of its length.
set channel 40.0
proc place_strip {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

set west_weight [list [lindex $weights 0] [lindex $weights 1]]
set east_weight [list [lindex $weights 3] [lindex $weights 2]]
set align_width [ord::dbu_to_microns [[[lindex $alignment 0] getMaster] getHeight]]
set align_height [ord::dbu_to_microns [[[lindex $alignment 0] getMaster] getWidth]]
set weight_width [ord::dbu_to_microns [[[lindex $weights 0] getMaster] getHeight]]
set weight_height [ord::dbu_to_microns [[[lindex $weights 0] getMaster] getWidth]]

set align_y [snap [expr {$core_top - $align_height}] $row_height $core_bottom]
set north_y [snap [expr {$core_top - $weight_height}] $row_height $core_bottom]

# west side, pins east
set x1 $core_left
set x2 [snap [expr {$x1 + $align_width + $channel + $site_width - 1e-3}] $site_width $core_left]
set x3 [snap [expr {$x2 + $weight_width + $channel + $site_width - 1e-3}] $site_width $core_left]
place_strip [lindex $alignment 0] $x1 $align_y R90
place_strip [lindex $west_weight 0] $x2 $core_bottom R90
place_strip [lindex $west_weight 1] $x3 $north_y R90

# east side, mirrored, pins west
set e1 [snap [expr {$core_right - $align_width}] $site_width $core_left]
set e2 [snap [expr {$e1 - $channel - $weight_width}] $site_width $core_left]
set e3 [snap [expr {$e2 - $channel - $weight_width}] $site_width $core_left]
place_strip [lindex $alignment 1] $e1 $align_y R270
place_strip [lindex $east_weight 0] $e2 $core_bottom R270
place_strip [lindex $east_weight 1] $e3 $north_y R270

foreach inst [concat $alignment $weights] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-4s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
