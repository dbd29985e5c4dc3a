# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, pins on TopMetal1. The TopMetal1 straps alternate every 15 um over
# the whole partition, strips included. The rotated macros carry their supplies
# as east-west Metal4 bars, VDD! within 39 um of the pin edge and VDDARRAY!
# beyond, so each band of each macro is crossed by at least two straps of its
# net wherever the macro stands.
# The partition draws about 105 mA at 1.2 V (125 mW by a vectorless estimate
# at the typical corner). Each TopMetal1 strap feeds a 30 um column, under
# 2 mA, against 33 mA for 2.2 um at 15 mA/um, and a rail between straps
# carries under 0.01 mA, far inside its 0.44 mA.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.0 -spacing 12.8 -offset 6.9 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# One grid per strip: via stacks from its Metal4 bars up to the TopMetal1
# straps over it, and Metal5 straps that join those straps across the strip.
# Metal5 stays off the rows, where its via stacks to the rails would wall off
# the vertical routing layers.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  regsub -all {[][\\.*+?(){}|^$]} $name {\\&} pattern
  define_pdn_grid -name grid_$name -macro -instances [list "^$pattern\$"] -halo 6 -voltage_domains CORE
  add_pdn_stripe -grid grid_$name -layer Metal5 -width 1.6 -pitch 60.0 -spacing 28.4 -offset 10.0 -starts_with POWER
  add_pdn_connect -grid grid_$name -layers {Metal4 TopMetal1}
  add_pdn_connect -grid grid_$name -layers {Metal5 TopMetal1}
}
