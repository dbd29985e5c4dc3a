# usage: CHECK_DB=database CHECK_UTILIZATION=62 CHECK_TOLERANCE=1.5 (session) scripts/check_partition.tcl
foreach name {CHECK_DB CHECK_UTILIZATION CHECK_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs  $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_DB)]} {
  puts "FAIL  inputs  missing $::env(CHECK_DB)"
  exit 1
}
if {[string match *.def $::env(CHECK_DB)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# core from the rows
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "FAIL  core  no rows in $::env(CHECK_DB)"
  exit 1
}
set core [[lindex $rows 0] getBBox]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
foreach row $rows {
  set box [$row getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set core_area [expr {($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]

# cells and macros, fill and taps aside
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isFiller] || [string match sg13g2_fill* [$master getName]]
            || [string match sg13g2_decap* [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ok [expr {$macros == 6 && $cells > 0 && abs($utilization - $::env(CHECK_UTILIZATION)) <= $::env(CHECK_TOLERANCE)}]
puts [format "%s  partition_utilization  %.2f%% of a core of %.4f mm2 (%d cells %.0f um2, %d macros %.0f um2), %s%% within %s points" \
  [expr {$ok ? "PASS" : "FAIL"}] $utilization [expr {$core_area / 1e6}] $cells $cell_area $macros $macro_area \
  $::env(CHECK_UTILIZATION) $::env(CHECK_TOLERANCE)]
exit [expr {!$ok}]
