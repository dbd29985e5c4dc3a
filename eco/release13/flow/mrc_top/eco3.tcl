# Functional change of release 1.3 on the finished strip of release 1.2. A remote's misaligned bit of
# STATUS is now set only while the remote is enabled. The D input of each status_misaligned register
# comes from an a21o or a nand2b, one of whose inputs carries the partition's pcfg_misaligned bit behind
# buffers and pairs of inverters. A gate beside it takes that input's place and adds the remote's
# remote_en register: an and2, or a nand2b where the input holds the bit inverted. Each drives one pin
# beside it, so the smallest cell serves. A diode stands beside a new input that a partition output
# drives, as at the strip's other such loads. The hold gates of release 1.2 and the diodes stay on the
# ungated nets. Every other cell stays where it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb $::env(ECO_FROM).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
global_route -start_incremental
set release [$block getInsts]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco3: no cell $name of $master"
  }
  return $inst
}

# a net followed back through buffers and inverters: the net reached, and the buffers and inverters passed
proc source_of {net} {
  set buffers 0
  set inverters 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      incr buffers
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inverters
    } else {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $buffers $inverters]
}

# whether an input, high, sets the output high (1) or low (0), for the cells synthesis may use here
set senses {
  sg13g2_a21o {A1 1 A2 1 B1 1}
  sg13g2_and2 {A 1 B 1}
  sg13g2_and3 {A 1 B 1 C 1}
  sg13g2_or2 {A 1 B 1}
  sg13g2_or3 {A 1 B 1 C 1}
  sg13g2_nand2b {A_N 1 B 0}
  sg13g2_nand3b {A_N 1 B 0 C 0}
  sg13g2_nor2b {A 0 B_N 1}
  sg13g2_a21oi {A1 0 A2 0 B1 0}
  sg13g2_a22oi {A1 0 A2 0 B1 0 B2 0}
  sg13g2_a221oi {A1 0 A2 0 B1 0 B2 0 C1 0}
  sg13g2_o21ai {A1 0 A2 0 B1 0}
  sg13g2_nand2 {A 0 B 0}
  sg13g2_nand3 {A 0 B 0 C 0}
  sg13g2_nor2 {A 0 B 0}
  sg13g2_nor3 {A 0 B 0 C 0}
}

# the sixteen status registers and remote_en registers
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cfg\.(status_misaligned|remote_en)\[([0-9]+)\]\$} [string map {\\ {}} [$inst getName]] -> kind bit]} {
    if {[dict exists $registers $kind $bit]} {
      error "eco3: two registers of $kind\[$bit\]"
    }
    dict set registers $kind $bit $inst
  }
}

set added {}
set gates {}
set touched {}
set diodes 0
for {set remote 0} {$remote < 16} {incr remote} {
  foreach kind {status_misaligned remote_en} {
    if {![dict exists $registers $kind $remote]} {
      error "eco3: no register u_cfg.$kind\[$remote\]"
    }
  }
  set status [dict get $registers status_misaligned $remote]
  set enable [[[dict get $registers remote_en $remote] findITerm Q] getNet]
  set part [$block findInst u_part[expr {$remote / 4}]]
  if {$part eq "NULL" || [[$part getMaster] getName] ne "mrc_part"} {
    error "eco3: no partition u_part[expr {$remote / 4}]"
  }
  set bit [expr {$remote % 4}]
  set pin [$part findITerm "pcfg_misaligned\[$bit\]"]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "eco3: no net on [$part getName]/pcfg_misaligned\[$bit\]"
  }
  set misaligned [$pin getNet]

  # the gate behind the D input, and its one input that the partition's bit reaches
  lassign [source_of [[$status findITerm D] getNet]] next buffers flipped
  set driver [driver_of $next]
  if {$driver eq "NULL"} {
    error "eco3: the D input of [$status getName] has no driver"
  }
  set root [$driver getInst]
  set type [regsub {_[0-9]+$} [[$root getMaster] getName] {}]
  set found {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [source_of [$iterm getNet]] net buffers inverters
      if {$net eq $misaligned} {
        lappend found [list $iterm $buffers $inverters]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco3: [$root getName] ($type) before [$status getName] has [llength $found] inputs from [$misaligned getName]"
  }
  lassign [lindex $found 0] load buffers inverters
  set input [[$load getMTerm] getName]
  if {![dict exists $senses $type $input]} {
    error "eco3: no known sense of $type/$input before [$status getName]"
  }
  if {([dict get $senses $type $input] + $flipped + $inverters) % 2 != 1} {
    error "eco3: [$misaligned getName] clears [$status getName] through [$root getName]/$input"
  }

  # the gate beside the one it feeds; an inverted bit needs the inverse of the and
  set input_net [$load getNet]
  if {$inverters % 2 == 0} {
    set gate [new_cell sg13g2_and2_1 eco3_misaligned_$remote]
    [$gate findITerm A] connect $input_net
    [$gate findITerm B] connect $enable
    set output X
  } else {
    set gate [new_cell sg13g2_nand2b_1 eco3_misaligned_$remote]
    [$gate findITerm A_N] connect $input_net
    [$gate findITerm B] connect $enable
    set output Y
  }
  set gated [odb::dbNet_create $block eco3_misaligned_net_$remote]
  [$gate findITerm $output] connect $gated
  $load disconnect
  $load connect $gated
  set location [$root getLocation]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  lappend added $gate
  lappend touched $input_net $enable $gated

  # a diode beside an input that a partition output drives, as at the strip's other such loads
  if {$input_net eq $misaligned} {
    set diode [new_cell sg13g2_antennanp eco3_antenna_$remote]
    [$diode findITerm A] connect $input_net
    $diode setLocation {*}$location
    $diode setPlacementStatus PLACED
    lappend added $diode
    incr diodes
  }
  lappend gates [list $remote $gate $root $input $input_net $buffers $inverters $enable $gated]
}
set touched [lsort -unique $touched]
global_connect

# only new cells move; the cells of release 1.2 are locked, and placed again afterwards
proc place_new {release} {
  set locked {}
  foreach inst $release {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new $release
check_placement

# the touched nets are routed again, then antennas repaired
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco3: antenna round $round, $violations violations"
  if {$violations == 0} {
    break
  }
  repair_antennas
  place_new $release
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
}

set new_wire 0
foreach gate $gates {
  lassign $gate remote cell root input input_net buffers inverters enable gated
  set box [$cell getBBox]
  set part u_part[expr {$remote / 4}]/pcfg_misaligned\[[expr {$remote % 4}]\]
  set length [expr {[$gated getWire] eq "NULL" ? 0 : [[$gated getWire] getLength] / double($dbu)}]
  set new_wire [expr {$new_wire + $length}]
  puts [format "eco3: bit %d, %s (%s) at (%.2f, %.2f) on %s/%s (%s), %s from %s through %d buffers and %d inverters, and %s, %.1f um of new wire" \
    $remote [$cell getName] [[$cell getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [$root getName] $input [[$root getMaster] getName] [$input_net getName] $part $buffers $inverters [string map {\\ {}} [$enable getName]] $length]
}
puts [format "eco3: %d cells added (%d gates, %d diodes), none removed, %d nets touched, %.1f um of wire on the new nets" \
  [llength $added] [llength $gates] $diodes [llength $touched] $new_wire]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
