# usage: FLAT_ROLE=flat|part FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_PART_NETLIST FLAT_PART_SPEF
#   [FLAT_TOP_NETLIST FLAT_TOP_SPEF] (session) scripts/flat_timing.tcl
# Prints "PORT instance port direction setup hold" for each partition port, "none" where no
# constrained path passes it; the partition alone gives "-" as its instance.
foreach name {FLAT_ROLE FLAT_MODE FLAT_CORNER FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR $name is not set"
    exit 1
  }
}
set role $::env(FLAT_ROLE)
set corner $::env(FLAT_CORNER)
set inputs [list $::env(FLAT_PART_NETLIST) $::env(FLAT_PART_SPEF) $::env(FLAT_SDC)]
if {$role eq "flat"} {
  foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FLAT ERROR $name is not set"
      exit 1
    }
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FLAT ERROR missing $file"
    exit 1
  }
}

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set cells sg13g2_stdcell_slow_1p08V_125C
    set macros slow_1p08V_125C
  }
  fast {
    set cells sg13g2_stdcell_fast_1p32V_m40C
    set macros fast_1p32V_m55C
  }
  default {
    puts "FLAT ERROR unknown corner $corner"
    exit 1
  }
}
read_liberty $platform/$cells.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_$macros.lib
}

# The report names each SPEF, its capacitance unit, which carries the corner's scale, and the
# database of an extraction whose notes lie beside it; that database must be the netlist's.
proc parasitics {role file netlist corner} {
  set handle [open $file]
  set unit ""
  for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value name]} {
      set unit "$value $name"
      break
    }
  }
  close $handle
  if {$unit eq ""} {
    puts "FLAT ERROR no C_UNIT line in $file"
    exit 1
  }
  set database -
  set notes [file join [file dirname $file] extraction.txt]
  if {[file readable $notes]} {
    set handle [open $notes]
    regexp -line {^database (\S+)} [read $handle] -> database
    close $handle
    if {[file tail $file] ne "$corner.spef"} {
      puts "FLAT ERROR $file is not the extraction of the $corner corner"
      exit 1
    }
    if {[file dirname $database] ne [file dirname [file normalize $netlist]]} {
      puts "FLAT ERROR $file is extracted from $database, not from the database of $netlist"
      exit 1
    }
  }
  puts "FLAT PARASITICS $role $file C_UNIT $unit DATABASE $database"
}

# netlists and parasitics
read_verilog $::env(FLAT_PART_NETLIST)
parasitics part $::env(FLAT_PART_SPEF) $::env(FLAT_PART_NETLIST) $corner
if {$role eq "flat"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design mrc_top
  parasitics top $::env(FLAT_TOP_SPEF) $::env(FLAT_TOP_NETLIST) $corner
  read_spef $::env(FLAT_TOP_SPEF)
  set instances {}
  foreach inst [get_cells -filter "ref_name == mrc_part" *] {
    lappend instances [get_full_name $inst]
  }
  set instances [lsort -dictionary $instances]
  if {[llength $instances] != 4} {
    puts "FLAT ERROR [llength $instances] partition instances in the top, not 4"
    exit 1
  }
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
  }
} else {
  link_design mrc_part
  read_spef $::env(FLAT_PART_SPEF)
  set instances -
}

# constraints as signed off, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

proc figure {value} {
  if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e6} {
    return none
  }
  format %.4f $value
}

# one line per port bit
set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
if {$role eq "part"} {
  set partition_ports $ports
} else {
  set partition_ports [lsort -dictionary [lmap pin [get_pins [lindex $instances 0]/*] { file tail [get_full_name $pin] }]]
}
puts "FLAT ROLE $role MODE $::env(FLAT_MODE) CORNER $corner PORTS [llength $partition_ports]"
foreach instance $instances {
  foreach port $partition_ports {
    if {$role eq "part"} {
      set object [get_ports $port]
    } else {
      set object [get_pins $instance/$port]
    }
    set direction [get_property $object direction]
    puts "PORT $instance $port $direction [figure [get_property $object slack_max]] [figure [get_property $object slack_min]]"
  }
}
puts [format "FLAT WORST setup %s hold %s" [figure [worst_slack -max]] [figure [worst_slack -min]]]
puts "FLAT DONE"
