# usage: SCAN_ROLE=part|top|flat SCAN_CORNER=slow|fast SCAN_SDC SCAN_PART_NETLIST SCAN_PART_SPEF
#   [SCAN_TOP_NETLIST SCAN_TOP_SPEF] [SCAN_PART_LIB] (session) scripts/scan_enable.tcl
# Times scan_en in the given mode and prints the worst setup and hold from it, the scan enables it
# reaches, and the two paths. The top alone reads the partition's timing view in place of its netlist.
set role $::env(SCAN_ROLE)
set corner $::env(SCAN_CORNER)
set names [dict get {
  part {SCAN_SDC SCAN_PART_NETLIST SCAN_PART_SPEF}
  top {SCAN_SDC SCAN_PART_LIB SCAN_TOP_NETLIST SCAN_TOP_SPEF}
  flat {SCAN_SDC SCAN_PART_NETLIST SCAN_PART_SPEF SCAN_TOP_NETLIST SCAN_TOP_SPEF}
} $role]
foreach name $names {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "SCAN ERROR $name is not set or not readable"
    exit 1
  }
}

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_$macros.lib
}

# netlists and parasitics
if {$role eq "top"} {
  read_liberty $::env(SCAN_PART_LIB)
} else {
  read_verilog $::env(SCAN_PART_NETLIST)
}
if {$role eq "part"} {
  link_design mrc_part
  read_spef $::env(SCAN_PART_SPEF)
} else {
  read_verilog $::env(SCAN_TOP_NETLIST)
  link_design mrc_top
  read_spef $::env(SCAN_TOP_SPEF)
  if {$role eq "flat"} {
    foreach inst [get_cells -filter "ref_name == mrc_part" *] {
      read_spef -path [get_full_name $inst] $::env(SCAN_PART_SPEF)
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# scan enables and test enables that scan_en reaches, by kind
set enable [get_ports scan_en]
set groups [dict create flops {} gates {} other {}]
foreach pin [get_fanout -flat -endpoints_only -from $enable] {
  set group other
  if {![get_property $pin is_port] && [get_property [get_property $pin liberty_port] name] eq "SCE"} {
    set group [expr {[string match sg13g2_slgcp* [get_property [get_property $pin instance] ref_name]] ? "gates" : "flops"}]
  }
  dict lappend groups $group $pin
}
set parts [llength [get_cells -quiet -filter "ref_name == mrc_part" *]]
puts "SCAN ROLE $role CORNER $corner FLOPS [llength [dict get $groups flops]] GATES [llength [dict get $groups gates]] OTHER [llength [dict get $groups other]] PARTITIONS $parts"

proc figure {value} {
  if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e6} {
    return none
  }
  format %.4f $value
}

# worst setup and hold from scan_en, to each kind of load and to all
foreach group {flops gates other all} {
  set loads [expr {$group eq "all" ? {} : [dict get $groups $group]}]
  foreach {check delay} {setup max hold min} {
    if {$group ne "all" && [llength $loads] == 0} {
      puts "SCAN WORST $group $check none -"
      continue
    }
    if {$group eq "all"} {
      set ends [find_timing_paths -from $enable -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -from $enable -to $loads -path_delay $delay -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      puts "SCAN WORST $group $check none -"
    } else {
      set end [lindex $ends 0]
      puts "SCAN WORST $group $check [figure [get_property $end slack]] [get_full_name [get_property $end endpoint]]"
    }
  }
}
report_checks -from $enable -path_delay max -fields {slew cap fanout} -digits 3
report_checks -from $enable -path_delay min -fields {slew cap fanout} -digits 3
puts "SCAN DONE"
