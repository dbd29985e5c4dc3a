# usage: EXTRACT_DB EXTRACT_DIR EXTRACT_RULES EXTRACT_TECH_LEF EXTRACT_LIBS EXTRACT_SCALES
#   (session) scripts/extract.tcl
# Writes EXTRACT_DIR/CORNER.spef for each "corner factor" pair of EXTRACT_SCALES, and
# EXTRACT_DIR/extraction.txt, which names what they were made from.
foreach name {EXTRACT_DB EXTRACT_DIR EXTRACT_RULES EXTRACT_TECH_LEF EXTRACT_LIBS EXTRACT_SCALES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "EXTRACT ERROR $name is not set"
    exit 1
  }
}
foreach file [list $::env(EXTRACT_DB) $::env(EXTRACT_RULES) $::env(EXTRACT_TECH_LEF) {*}$::env(EXTRACT_LIBS)] {
  if {![file readable $file]} {
    puts "EXTRACT ERROR missing $file"
    exit 1
  }
}
file mkdir $::env(EXTRACT_DIR)

foreach lib $::env(EXTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(EXTRACT_DB)

# The database keeps the via resistance that the estimates' layer file gave the flow (2 ohm a cut),
# so each cut layer takes the technology LEF's own value back before the extraction.
set handle [open $::env(EXTRACT_TECH_LEF)]
set layer ""
set cut 0
set cuts {}
foreach line [split [read $handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set cuts $layer $value
  } elseif {$layer ne "" && $line eq "END $layer"} {
    set layer ""
  }
}
close $handle
set tech [ord::get_db_tech]
set vias {}
foreach {name value} $cuts {
  set object [$tech findLayer $name]
  if {$object eq "NULL"} {
    continue
  }
  $object setResistance $value
  lappend vias "$name $value"
}
if {[llength $vias] == 0} {
  puts "EXTRACT ERROR no cut layer resistance in $::env(EXTRACT_TECH_LEF)"
  exit 1
}

# one model of the rules at nominal; the corners scale its capacitance as sign-off does
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set nominal $::env(EXTRACT_DIR)/nominal.spef
write_spef $nominal

set handle [open $nominal]
set text [read $handle]
close $handle
set notes [list "database [file normalize $::env(EXTRACT_DB)] [clock format [file mtime $::env(EXTRACT_DB)] -format {%Y-%m-%d %H:%M:%S} -gmt 1]" \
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
