# ----------------------------------------------------------------------------
# eco.tcl
# Timing and electrical repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $env(FLOW_IN)
read_constraints
set_dont_use $env(FLOW_DONT_USE)
set_routing_layers -signal $env(FLOW_MIN_LAYER)-$env(FLOW_MAX_LAYER) \
  -clock $env(FLOW_CLOCK_MIN_LAYER)-$env(FLOW_MAX_LAYER)

set block [ord::get_db_block]

# ============================================================================
# Violations left by routing
# ============================================================================

# The routed stage's reports give the slack and limit violations on its
# extracted wires. Hold counts as violated below the ECO margin. With none
# left, the routed database passes unchanged.
set hold_margin_ps $env(FLOW_ECO_HOLD_MARGIN)
set violations {}
foreach report $env(FLOW_ECO_REPORTS) {
  set stream [open $report]
  set figures {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> name value]} { dict set figures $name $value }
  }
  close $stream
  foreach name {setup_wns_ps hold_wns_ps hold_slow_ps max_slew_violations max_capacitance_violations} {
    if {![dict exists $figures $name]} { error "eco: $report gives no $name" }
    set value [dict get $figures $name]
    set floor [expr {[string match hold_* $name] ? $hold_margin_ps : 0}]
    if {[string match *_ps $name] ? $value < $floor : $value > 0} { lappend violations "[file tail $report] $name $value" }
  }
}
if {![llength $violations]} {
  puts "eco: nothing to repair"
  foreach kind {odb def} { file copy -force [file rootname $env(FLOW_IN)].$kind $env(FLOW_OUT)/5_3_eco.$kind }
  exit
}
puts "eco: to repair: [join $violations {; }]"

# The wires come from the routed stage's own extraction. Extracting here
# would drop the router's patches from the database that is saved.
read_parasitics spef $env(FLOW_ECO_SPEF)

# ============================================================================
# Repair
# ============================================================================

# The wires of every net whose cells were added, resized or moved are torn
# up, so that detailed routing routes them again from the new guides.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup_margin $env(FLOW_SETUP_MARGIN) -hold_margin $env(FLOW_ECO_HOLD_MARGIN)
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route \
  -bottom_routing_layer $env(FLOW_MIN_LAYER) \
  -top_routing_layer $env(FLOW_MAX_LAYER) \
  -output_drc $env(FLOW_OUT)/eco_drc.rpt \
  -verbose 1

filler_placement $env(FLOW_FILL_CELLS)
global_connect
check_placement

save_stage 5_3_eco
