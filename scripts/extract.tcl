# usage: EXTRACT_DEF EXTRACT_DIR EXTRACT_RULES EXTRACT_TECH_LEF EXTRACT_LEFS EXTRACT_SCALES openroad scripts/extract.tcl
# Writes EXTRACT_DIR/CORNER.spef for each "corner factor" pair of EXTRACT_SCALES, and
# EXTRACT_DIR/extraction.txt, which names what they were made from.
foreach name {EXTRACT_DEF EXTRACT_DIR EXTRACT_RULES EXTRACT_TECH_LEF EXTRACT_LEFS EXTRACT_SCALES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "EXTRACT ERROR $name is not set"
    exit 1
  }
}
foreach file [list $::env(EXTRACT_DEF) $::env(EXTRACT_RULES) $::env(EXTRACT_TECH_LEF) {*}$::env(EXTRACT_LEFS)] {
  if {![file readable $file]} {
    puts "EXTRACT ERROR missing $file"
    exit 1
  }
}
file mkdir $::env(EXTRACT_DIR)

# The layout is read from its DEF with the technology LEF's own cut resistance.
read_lef $::env(EXTRACT_TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set vias {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    lappend vias "[$layer getName] [$layer getResistance]"
  }
}

# one model of the rules at nominal; the corners scale its capacitance as sign-off does
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set nominal $::env(EXTRACT_DIR)/nominal.spef
write_spef $nominal

set handle [open $nominal]
set text [read $handle]
close $handle
set notes [list "database [file normalize $::env(EXTRACT_DEF)] [clock format [file mtime $::env(EXTRACT_DEF)] -format {%Y-%m-%d %H:%M:%S} -gmt 1]" \
  "rules [file normalize $::env(EXTRACT_RULES)] model 0" "vias ohm [join $vias {, }]"]
foreach {corner factor} $::env(EXTRACT_SCALES) {
  set scaled $text
  if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled] != 1} {
    puts "EXTRACT ERROR no line *C_UNIT 1 PF in $nominal"
    exit 1
  }
  set handle [open $::env(EXTRACT_DIR)/$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  lappend notes "$corner capacitance x$factor"
}
file delete $nominal

set handle [open $::env(EXTRACT_DIR)/extraction.txt w]
puts $handle [join $notes \n]
close $handle
puts "EXTRACT DONE [join $notes {; }]"
