set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre [expr {$die_width / 2}]

# the partition pin that a top port reaches, through port buffers
proc partition_pin {net depth} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mrc_part"} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getSigType] ne "SIGNAL" || [$other getNet] in [list NULL $net]} {
        continue
      }
      set found [partition_pin [$other getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# remote streams on the north edge, each bit above the partition pin it reaches
set north {}
foreach bterm [$block getBTerms] {
  if {[regexp {^rem_(data|valid|ready)\[(\d+)\]$} [$bterm getName] -> field bit]} {
    lappend north $bterm
  }
}
foreach bterm $north {
  regexp {^rem_(data|valid|ready)\[(\d+)\]$} [$bterm getName] -> field bit
  set iterm [partition_pin [$bterm getNet] 3]
  if {$iterm eq ""} {
    error "[$bterm getName] reaches no partition pin"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $die_height] \
    -pin_size {0.26 0.8} -force_to_die_boundary
}

# output and configuration streams on the south edge between the tables
set south {}
foreach base {cfg_data cfg_valid cfg_ready out_valid out_ready out_data} {
  foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { expr {[string match "${base}*" [$b getName]] ? [$b getName] : [continue]} }]] {
    lappend south $bterm
  }
}
set pitch 1.44
set x [expr {round(($centre - [llength $south] * $pitch / 2) / 0.48) * 0.48}]
foreach name $south {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.26 0.8} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# clock, reset and scan on the west edge inside the band, clock in the middle
set west {}
foreach pattern {scan_in* scan_en test_mode rst_n clk scan_out*} {
  foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { expr {[string match $pattern [$b getName]] ? [$b getName] : [continue]} }]] {
    lappend west $bterm
  }
}
set y 30.24
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {0.8 0.26} -force_to_die_boundary
  set y [expr {$y + 5.04}]
}

# every signal port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}
