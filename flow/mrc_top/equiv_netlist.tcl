# the netlist for the equivalence check, with scan taken out as the reference has it
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# scan outputs are left out of the reference
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# The top's lockup latches, which have no partner in the RTL, give way to wires. They only pass
# the east partition's scan outputs to the band's first scan flops, whose scan inputs carry
# nothing while scan_en is 0.
# Their ties stay, since repair has other registers' constant pins on them too.
set lockups {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
    lappend lockups $inst
  }
}
foreach inst $lockups {
  set in [[$inst findITerm D] getNet]
  set out [[$inst findITerm Q] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
}
write_verilog $::env(EQUIV_NETLIST)
