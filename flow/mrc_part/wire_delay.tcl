set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell $::env(WIRE_CELL)
set step $::env(WIRE_STEP)
set folder $::env(WIRE_DIR)

# two repeated wires of 8 and 16 stages; their difference is 8 stages of wire
set file [open $folder/chains.v w]
puts $file "module chains (input a8, input a16, output z8, output z16);"
foreach stages {8 16} {
  for {set i 0} {$i <= $stages} {incr i} { puts $file "  wire n${stages}_$i;" }
  puts $file "  sg13g2_buf_1 source$stages (.A(a$stages), .X(n${stages}_0));"
  for {set i 0} {$i < $stages} {incr i} {
    puts $file "  $cell stage${stages}_$i (.A(n${stages}_$i), .X(n${stages}_[expr {$i + 1}]));"
  }
  puts $file "  sg13g2_buf_1 sink$stages (.A(n${stages}_$stages), .X(z$stages));"
}
puts $file "endmodule"
close $file

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $folder/chains.v
link_design chains
set length [expr {$step * 18 + 200}]
initialize_floorplan -die_area "0 0 $length 100" -core_area "10 10 [expr {$length - 10}] 90" -site CoreSite
source $platform/make_tracks.tcl

# each stage one step east of the last, the two chains in separate rows
foreach inst [[ord::get_db_block] getInsts] {
  regexp {^([a-z]+)(8|16)_?(\d*)$} [$inst getName] -> kind stages index
  set column [expr {$kind eq "source" ? -1 : $kind eq "sink" ? $stages : $index}]
  set row [expr {$stages == 8 ? 11.34 : 49.14}]
  $inst setLocation [ord::microns_to_dbu [expr {100 + $step * $column}]] [ord::microns_to_dbu $row]
  $inst setPlacementStatus PLACED
}
foreach {pin y} {a8 20 z8 20 a16 60 z16 60} {
  set x [expr {[string index $pin 0] eq "a" ? 0 : $length}]
  place_pin -pin_name $pin -layer Metal3 -location [list $x $y]
}

create_clock -name clk -period 100
set_input_delay 0 -clock clk [get_ports {a8 a16}]
set_output_delay 0 -clock clk [get_ports {z8 z16}]
source $platform/setRC.tcl
set_wire_rc -signal -layer $::env(WIRE_LAYER)
estimate_parasitics -placement

set late8 [get_property [get_pins sink8/A] arrival_max_rise]
set late16 [get_property [get_pins sink16/A] arrival_max_rise]
puts [format "wire delay %s %s every %s um: %.3f ns per mm" $::env(WIRE_LAYER) $cell $step \
  [expr {($late16 - $late8) / (8 * $step / 1000.0)}]]
