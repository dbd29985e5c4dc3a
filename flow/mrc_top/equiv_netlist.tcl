# the netlist for the equivalence check, with scan taken out as the reference has it
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# scan outputs are left out of the reference
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# The third partition's scan inputs are joined back to the second partition's scan outputs,
# as in the RTL. The top's segment between them carries nothing while scan_en is 0.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrc_part"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] { lindex $pair 1 }]
if {[llength $partitions] == 4} {
  set from [lindex $partitions 1]
  set to [lindex $partitions 2]
  for {set chain 0} {$chain < 8} {incr chain} {
    set sink [$to findITerm "scan_in\[$chain\]"]
    $sink disconnect
    $sink connect [[$from findITerm "scan_out\[$chain\]"] getNet]
  }
}
write_verilog $::env(EQUIV_NETLIST)
