set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# the bits of one port, lowest first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set term [$bterm getName]
    if {$term eq $name} { return [list $term] }
    if {[regexp "^$name\\\[(\\d+)\\\]$" $term -> index]} { lappend bits [list $index $term] }
  }
  if {![llength $bits]} { error "no port $name" }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Remote streams on the north edge, in remote order from west to east, each
# over open rows: remote 0 over the pocket beside the west alignment strip,
# remotes 1 and 2 over the two halves of the centre, remote 3 over the east
# pocket.
set alignment {}
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  if {[string match RM_IHPSG13_2P* [[$inst getMaster] getName]]} {
    lappend alignment [list $left $right]
  } elseif {[ord::dbu_to_microns [$box yMax]] > $die_top - 10.0} {
    lappend north [list $left $right]
  }
}
set alignment [lsort -real -index 0 $alignment]
set north [lsort -real -index 0 $north]
set margin 10.0
set west_pocket [list [expr {[lindex $alignment 0 1] + $margin}] [expr {[lindex $north 0 0] - $margin}]]
set centre_left [expr {[lindex $north 0 1] + $margin}]
set centre_right [expr {[lindex $north 1 0] - $margin}]
set middle [expr {($centre_left + $centre_right) / 2}]
set east_pocket [list [expr {[lindex $north 1 1] + $margin}] [expr {[lindex $alignment 1 0] - $margin}]]
set remote_windows [list $west_pocket [list $centre_left [expr {$middle - $margin}]] \
  [list [expr {$middle + $margin}] $centre_right] $east_pocket]
for {set remote 0} {$remote < 4} {incr remote} {
  set bits {}
  for {set bit 0} {$bit < 40} {incr bit} { lappend bits "rem_data\[[expr {40 * $remote + $bit}]\]" }
  lappend bits "rem_valid\[$remote\]" "rem_ready\[$remote\]"
  lassign [lindex $remote_windows $remote] left right
  set step [expr {floor(($right - $left) / [llength $bits] / 0.48) * 0.48}]
  set x [expr {$left + 0.24}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer Metal4 -location [list $x $die_top] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Everything else on the south edge, clustered about the middle, alternating
# Metal2 and Metal4 at 0.48 um. Scan inputs lead at the west end, scan outputs
# close the east end, and the clock sits in the middle.
set south {}
foreach name {scan_in scan_en test_mode rst_n pcfg_remote_en pcfg_carrier_en pcfg_rb_count pcfg_ref_sel
              pcfg_weight_shift pcfg_joined pcfg_misaligned pcfg_skipped align_go align_join align_arm align_commit align_past
              align_adv align_active align_pend align_ready align_passed align_head refi_valid refi_carrier refi_data clk
              refo_valid refo_carrier refo_data psum_valid psum_tag psum_first psum_commit psum_i psum_q
              pwr_valid pwr_carrier pwr_wvalid pwr_data scan_out} {
  lappend south {*}[port_bits $name]
}
set x [expr {floor(($die_width - 0.48 * [llength $south]) / 2 / 0.96) * 0.96 + 0.24}]
set layer Metal2
foreach bit $south {
  place_pin -pin_name $bit -layer $layer -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
  set layer [expr {$layer eq "Metal2" ? "Metal4" : "Metal2"}]
  set x [expr {$x + 0.48}]
}
puts "south pins [llength $south], from [format %.2f [expr {$x - 0.48 * [llength $south]}]] to [format %.2f $x] um"
