set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set design $::env(ABSTRACT_DESIGN)
set view $::env(ABSTRACT_VIEW)
set corner $::env(ABSTRACT_CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set memories {
  mrc_top {RM_IHPSG13_1P_256x16_c2_bm_bist}
  mrc_part {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
}

# The strip's model can be written from the partitions' netlists and parasitics in place of the
# partition's model, which lumps the partition's clock input wire into its clk pin capacitance.
set source model
if {[info exists ::env(ABSTRACT_STRIP_SOURCE)]} {
  set source $::env(ABSTRACT_STRIP_SOURCE)
}
if {$source ni {model flat} || ($source eq "flat" && ($design ne "mrc_top" || $view ne "model"))} {
  puts "ABSTRACT ERROR no $source source for the $view view of $design"
  exit 1
}
set levels $design
if {$source eq "flat"} {
  lappend levels mrc_part
}

# one corner only, so that every arc is this corner's
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach level $levels {
  foreach macro [dict get $memories $level] {
    read_liberty $sram/lib/${macro}_$macros.lib
  }
}
if {$source eq "flat"} {
  read_verilog $::env(ABSTRACT_PART_NETLIST)
  read_verilog $::env(ABSTRACT_NETLIST)
  link_design mrc_top
} else {
  if {$design eq "mrc_top"} {
    read_liberty $::env(ABSTRACT_PART_LIB)
  }
  read_db $::env(ABSTRACT_DB)
}

# layout views
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  # antenna diodes stay in, so that every node of the parasitics has its pin
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $::env(ABSTRACT_NETLIST)
  puts "ABSTRACT DONE $design $view"
  exit
}

# constraints as signed off, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
# the wire settings need the layout's layers
if {$source eq "model"} {
  source $platform/setRC.tcl
}
read_spef $::env(ABSTRACT_SPEF)
if {$source eq "flat"} {
  foreach inst [get_cells -filter "ref_name == mrc_part" *] {
    read_spef -path [get_full_name $inst] $::env(ABSTRACT_PART_SPEF)
  }
}
set_propagated_clock [all_clocks]
report_parasitic_annotation

# scan controls and outputs as the mode holds them
report_constant [get_ports {scan_en test_mode scan_out[*]}]

if {$view eq "sdc"} {
  write_sdc -no_timestamp $::env(ABSTRACT_WRITE_SDC)
} else {
  # The model holds the clock latency inside the block, not a source latency.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_MODEL_LIB)

  # derates of the constraints, which must scale cells and wires alike
  set stream [open $::env(ABSTRACT_SDC)]
  set derates {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> edge factor kind]} {
      dict set derates $edge $kind $factor
    }
  }
  close $stream
  foreach edge {late early} {
    if {![dict exists $derates $edge cell] || ![dict exists $derates $edge net]
        || [dict get $derates $edge cell] != [dict get $derates $edge net]} {
      puts "ABSTRACT ERROR no single $edge derate of cells and wires in $::env(ABSTRACT_SDC)"
      exit 1
    }
  }
  set late [dict get $derates late cell]
  set early [dict get $derates early cell]

  # The model holds the derates in its checks but not in its clock-to-output arcs, whatever derate
  # the session sets. Those arcs' delays are scaled here, the late ones by the late derate and the
  # early ones (the groups with an sdf_cond) by the early one. A uniform derate scales every delay of
  # a path, so this gives the derated arrival exactly; transitions are not derated.
  set stream [open $::env(ABSTRACT_MODEL_LIB)]
  set lines [split [read $stream] \n]
  close $stream
  set output 0
  set arc ""
  set factor ""
  set values 0
  set scaled [dict create late 0 early 0]
  set result {}
  foreach line $lines {
    if {[regexp {^\s*(pin|bus)\s*\(} $line]} {
      set output 0
    } elseif {[regexp {^\s*direction\s*:\s*output\s*;} $line]} {
      set output 1
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set arc ""
      set edge late
    } elseif {[regexp {^\s*timing_type\s*:\s*(rising|falling)_edge\s*;} $line]} {
      set arc edge
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set edge early
    } elseif {$output && $arc eq "edge" && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set factor [expr {$edge eq "late" ? $late : $early}]
      dict incr scaled $edge
    } elseif {$factor ne "" && [regexp {^\s*values\s*\(} $line]} {
      set values 1
    } elseif {$factor ne "" && [regexp {^\s*\}} $line]} {
      set factor ""
    }
    if {$values} {
      set parts [split $line \"]
      for {set index 1} {$index < [llength $parts]} {incr index 2} {
        lset parts $index [join [lmap value [split [lindex $parts $index] ,] {
          format %.5f [expr {$value * $factor}]
        }] ,]
      }
      set line [join $parts \"]
      if {[string first ")" $line] >= 0} {
        set values 0
      }
    }
    lappend result $line
  }

  # every clock-to-output arc has a late and an early group, each with a rise and a fall table
  if {[dict get $scaled late] == 0 || [dict get $scaled late] != [dict get $scaled early]} {
    puts "ABSTRACT ERROR [dict get $scaled late] late and [dict get $scaled early] early delay tables"
    exit 1
  }
  set stream [open $::env(ABSTRACT_LIB) w]
  puts -nonewline $stream [join $result \n]
  close $stream
  puts "ABSTRACT DERATE late $late on [dict get $scaled late] tables, early $early on [dict get $scaled early] tables"
}
puts "ABSTRACT DONE $design $view $corner"
