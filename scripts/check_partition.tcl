# usage: CHECK_DB=floorplan.odb CHECK_NETLIST=synthesized.v CHECK_LIBS="slow.lib ..." CHECK_UTILIZATION=62
#   CHECK_TOLERANCE=1.5 (session) scripts/check_partition.tcl
# or CHECK_DB=stage.odb CHECK_STAGE=placed (session) scripts/check_partition.tcl for a figure beside it
set basis [expr {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""}]
set inputs [expr {$basis ? {CHECK_DB CHECK_NETLIST CHECK_LIBS CHECK_UTILIZATION CHECK_TOLERANCE} : {CHECK_DB CHECK_STAGE}}]
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs  $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_DB) [expr {$basis ? [concat $::env(CHECK_NETLIST) $::env(CHECK_LIBS)] : {}}]] {
  if {![file readable $file]} {
    puts "FAIL  inputs  missing $file"
    exit 1
  }
}
read_db $::env(CHECK_DB)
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

# cells and macros of the database at their footprints, fill and taps aside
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
set stage [expr {$basis ? "floorplan" : $::env(CHECK_STAGE)}]
set footprints [format "INFO  partition_utilization  %s %.2f%% (%d cells %.0f um2, %d macros %.0f um2, at their footprints)" \
  $stage [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cells $cell_area $macros $macro_area]
if {!$basis} {
  puts $footprints
  exit 0
}

# The outline's basis is the synthesized netlist at its Liberty areas, every flop counted at its
# scan twin's, and the macros. The floorplan's tie cells and port buffers are not part of it.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design [$block getName]
set cell_area 0.0
set twin_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set macros 0
foreach inst [get_cells *] {
  set lib_cell [get_lib_cells -of_objects $inst]
  set name [get_property $lib_cell name]
  set area [get_property $lib_cell area]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "FAIL  partition_utilization  no footprint of $name in $::env(CHECK_DB)"
    exit 1
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^sg13g2_(df\w+)$} $name -> plain]} {
    set twin [get_lib_cells -quiet */sg13g2_s$plain]
    if {$twin eq ""} {
      puts "FAIL  partition_utilization  $name has no scan twin sg13g2_s$plain in $::env(CHECK_LIBS)"
      exit 1
    }
    set twin_area [expr {$twin_area + [get_property $twin area] - $area}]
    incr flops
  }
}
set utilization [expr {100.0 * ($cell_area + $twin_area + $macro_area) / $core_area}]
set ok [expr {$macros == 6 && $cells > 0 && abs($utilization - $::env(CHECK_UTILIZATION)) <= $::env(CHECK_TOLERANCE)}]
puts [format "%s  partition_utilization  %.2f%% as synthesized with scan twins, of a core of %.0f um2 (%d cells %.0f um2,\
  %d flops %.0f um2 more as scan flops, %d macros %.0f um2), %s%% within %s points" \
  [expr {$ok ? "PASS" : "FAIL"}] $utilization $core_area $cells $cell_area $flops $twin_area $macros $macro_area \
  $::env(CHECK_UTILIZATION) $::env(CHECK_TOLERANCE)]
puts $footprints
exit [expr {!$ok}]
