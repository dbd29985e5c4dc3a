# prints the clock arrival at every register, in a layout session
# with ARRIVAL_DB (database with a built tree), ARRIVAL_SDC, ARRIVAL_LIBS (one corner's Liberty, the
# partition's last), ARRIVAL_CORNER, and ARRIVAL_SPEF or none for wires estimated from placement.
# The clock's arrival at every register of both levels: the top's own registers at their clock pins,
# and each partition's registers at its clock pin plus the insertion delay of its timing view.
foreach name {ARRIVAL_DB ARRIVAL_SDC ARRIVAL_LIBS ARRIVAL_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs  $name is not set"
    exit 1
  }
}
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) ne ""} {
  read_spef $::env(ARRIVAL_SPEF)
} else {
  estimate_parasitics -placement
}

# insertion delay of the partition's view against the slew at its clock pin, rise edge
proc view_table {file kind} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set end [string first {pin("} $text [expr {$start + 10}]]
  set pin [string range $text $start $end]
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $pin -> template values]} {
    error "no $kind in the clock pin of $file"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
  regexp $pattern $text -> index
  list [split $index ,] [split $values ,]
}

proc lookup {table x} {
  lassign $table index values
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$x <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

set view [lindex $::env(ARRIVAL_LIBS) end]
set late_view [view_table $view max_clock_tree_path]
set early_view [view_table $view min_clock_tree_path]

proc summary {name values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  puts [format "%-26s %6d  %7.3f %7.3f %7.3f  %6.3f" $name [llength $values] [lindex $values 0] $mean [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
  return $mean
}

# top registers by their clock pins, and the macros by theirs
set top_late {}
set top_early {}
set outliers {}
set partitions {}
set table_late {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set cell [get_full_name [get_property [get_property $pin instance] liberty_cell]]
  if {[string match *mrc_part* $cell]} {
    lappend partitions $pin
  } elseif {[string match RM_IHPSG13* $cell]} {
    lappend table_late [get_property $pin arrival_max_rise]
  } else {
    lappend top_late [get_property $pin arrival_max_rise]
    lappend top_early [get_property $pin arrival_min_rise]
    lappend outliers [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}

puts "clock arrivals at the $::env(ARRIVAL_CORNER) corner (ns): count, least, mean, most, spread"
set top_mean [summary "top registers, late" $top_late]
summary "top registers, early" $top_early
set outliers [lsort -real -index 0 $outliers]
puts "earliest and latest top registers: [lrange $outliers 0 2] ... [lrange $outliers end-1 end]"
if {[llength $table_late]} {
  summary "reciprocal tables, late" $table_late
}
set all_late $top_late
set all_early $top_early
foreach pin [lsort -dictionary -unique $partitions] {
  set name [get_full_name $pin]
  set at_pin_late [get_property $pin arrival_max_rise]
  set at_pin_early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max_rise]
  set late [expr {$at_pin_late + [lookup $late_view $slew]}]
  set early [expr {$at_pin_early + [lookup $early_view $slew]}]
  lappend all_late $late
  lappend all_early $early
  puts [format "%-26s pin %6.3f  slew %5.3f  registers late %6.3f early %6.3f  off the top's mean %+6.3f" \
    $name $at_pin_late $slew $late $early [expr {$late - $top_mean}]]
}
set all_late [lsort -real $all_late]
set all_early [lsort -real $all_early]
puts [format "skew across both levels: late %.3f ns, late against early %.3f ns" \
  [expr {[lindex $all_late end] - [lindex $all_late 0]}] [expr {[lindex $all_late end] - [lindex $all_early 0]}]]
puts [format "insertion across both levels: %.3f to %.3f ns" [lindex $all_early 0] [lindex $all_late end]]
