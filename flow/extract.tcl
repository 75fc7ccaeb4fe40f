# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed DEF, as sign-off extracts them
# ----------------------------------------------------------------------------

read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $env(FLOW_DEF)

# Via resistance
# The technology LEF gives the cut layers no resistance. The platform's
# estimates give one for each via in kilo-ohms, and sign-off sets the same
# figures on the cut layers before extracting.
set source [open $env(FLOW_PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilo_ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
    incr vias
  }
}
close $source
if {$vias == 0} { error "extract: no via resistance in setRC.tcl" }

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(FLOW_SPEF).raw

# The writer stamps the date, which would make every SPEF differ.
set raw [open $env(FLOW_SPEF).raw]
set spef [open $env(FLOW_SPEF) w]
while {[gets $raw line] >= 0} {
  if {[string match {\*DATE *} $line]} { set line {*DATE ""} }
  puts $spef $line
}
close $raw
close $spef
file delete $env(FLOW_SPEF).raw
