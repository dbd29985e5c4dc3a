# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's TopMetal1 straps must stop at the partitions, whose supply pins are on TopMetal1.
# Obstructions over the partitions cut them there and are taken away once the grid is built.
set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrc_part"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# band and north margin: Metal1 rails and TopMetal1 straps; TopMetal2 straps over the whole strip
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 40.0 -offset 10.0 -spacing 17.8

# a pair of TopMetal1 straps in each channel joins the north margin's rails to the band
set part_pitch [expr {$::env(PART_WIDTH) + $::env(TOP_CHANNEL)}]
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 5.8 -pitch $part_pitch -number_of_straps 3 \
  -offset [expr {$::env(PART_WIDTH) + $::env(TOP_CHANNEL) / 2 - 5.0}]
set dbu [$block getDbUnitsPerMicron]
set margin_bottom [expr {[[$block getDieArea] yMax] / double($dbu) - $::env(TOP_NORTH_MARGIN)}]
set pairs [expr {int(($margin_bottom - 4.0 - 32.0) / 40.0) + 1}]
# offsets count from the core, which is inset from the die
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -pitch 40.0 -offset [expr {4.0 - $core_bottom}] -spacing 12.0 \
  -number_of_straps $pairs
add_pdn_stripe -grid top -layer TopMetal2 -width 3.0 -spacing 2.0 -pitch 40.0 -number_of_straps 1 \
  -offset [expr {$margin_bottom + 2.0 - $core_bottom}]
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells mrc_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# reciprocal tables: Metal5 straps across the macro's Metal4 supply stripes
define_pdn_grid -name tables -macro -cells {RM_IHPSG13_1P_256x16_c2_bm_bist} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tables -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_stripe -grid tables -layer TopMetal1 -width 2.2 -pitch 20.0 -offset 8.0 -spacing 7.8
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}
add_pdn_connect -grid tables -layers {TopMetal1 TopMetal2}
