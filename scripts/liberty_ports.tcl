# usage: PORTS_ROLE=flat|part PORTS_CORNER PORTS_SDC PORTS_PART_NETLIST PORTS_PART_SPEF
#   [PORTS_TOP_NETLIST PORTS_TOP_SPEF] (session) scripts/liberty_ports.tcl
# Times each port of the level from a zero delay at the clock port's edge, as a timing model
# does, and prints "PORT name direction setup hold" in slack; "none" where no path passes it.
foreach name {PORTS_ROLE PORTS_CORNER PORTS_SDC PORTS_PART_NETLIST PORTS_PART_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "PORTS ERROR $name is not set"
    exit 1
  }
}
set role $::env(PORTS_ROLE)
set corner $::env(PORTS_CORNER)
set inputs [list $::env(PORTS_PART_NETLIST) $::env(PORTS_PART_SPEF) $::env(PORTS_SDC)]
if {$role eq "flat"} {
  foreach name {PORTS_TOP_NETLIST PORTS_TOP_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "PORTS ERROR $name is not set"
      exit 1
    }
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "PORTS ERROR missing $file"
    exit 1
  }
}
if {![dict exists {slow 1 typ 1 fast 1} $corner]} {
  puts "PORTS ERROR unknown corner $corner"
  exit 1
}

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_$macros.lib
}

# netlists and parasitics
read_verilog $::env(PORTS_PART_NETLIST)
if {$role eq "flat"} {
  read_verilog $::env(PORTS_TOP_NETLIST)
  link_design mrc_top
  read_spef $::env(PORTS_TOP_SPEF)
  foreach inst [get_cells -filter "ref_name == mrc_part" *] {
    read_spef -path [get_full_name $inst] $::env(PORTS_PART_SPEF)
  }
} else {
  link_design mrc_part
  read_spef $::env(PORTS_PART_SPEF)
}
report_parasitic_annotation

# The model's constraints, with the port delays taken back to zero at the clock port and no
# uncertainty, so that a slack is the period less the model's figure.
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set clock [get_clocks clk]
set_clock_uncertainty 0 $clock
set data_inputs [all_inputs -no_clocks]
unset_input_delay -clock $clock $data_inputs
unset_output_delay -clock $clock [all_outputs]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]

proc figure {value} {
  if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e6} {
    return none
  }
  format %.4f $value
}

set period [get_property $clock period]
puts "PORTS ROLE $role CORNER $corner PERIOD [format %.4f $period]"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  puts "PORT $port $direction [figure [get_property $object slack_max]] [figure [get_property $object slack_min]]"
}
puts "PORTS DONE"
