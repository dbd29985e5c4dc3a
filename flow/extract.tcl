# parasitics of a routed DEF at each corner, as sign-off extracts them
read_lef $::env(EXTRACT_TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set nominal $::env(EXTRACT_DIR)/nominal.spef
write_spef $nominal

# Wire capacitance is 12% above nominal at the slow corner and 12% below at
# the fast one, resistance is nominal at both, so the corners differ only in
# the header's capacitance unit.
set stream [open $nominal]
set text [read $stream]
close $stream
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "extract: no capacitance unit of 1 PF in $nominal"
  }
  set stream [open $::env(EXTRACT_DIR)/$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
}
puts "extract: slow, typical and fast parasitics in $::env(EXTRACT_DIR)"
