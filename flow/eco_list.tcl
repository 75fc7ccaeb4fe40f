# ----------------------------------------------------------------------------
# eco_list.tcl
# Listed buffer insertions on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $env(FLOW_IN)
set_routing_layers -signal $env(FLOW_MIN_LAYER)-$env(FLOW_MAX_LAYER) \
  -clock $env(FLOW_CLOCK_MIN_LAYER)-$env(FLOW_MAX_LAYER)

set block [ord::get_db_block]

# ============================================================================
# Edits
# ============================================================================

# Each line names a load pin and the buffer cell that is put in front of it.
set stream [open $env(FLOW_ECO_LIST)]
set edits {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2} { error "eco_list: cannot read '$line'" }
  lappend edits {*}$line
}
close $stream
if {![llength $edits]} { error "eco_list: $env(FLOW_ECO_LIST) lists no edit" }

remove_fillers
global_route -start_incremental

set touched {}
foreach {pin cell} $edits {
  set load [get_pins -quiet $pin]
  if {[llength $load] != 1} { error "eco_list: pin $pin matches [llength $load] pins" }
  set iterm [sta::sta_to_db_pin $load]
  set net [$iterm getNet]
  dict set touched [$net getName] $net
  insert_buffer -buffer_cell $cell -load_pins $load -buffer_name eco_hold -net_name eco_hold_net
  set net [$iterm getNet]
  dict set touched [$net getName] $net
  puts "eco_list: $cell before $pin, which [$net getName] now drives"
}
detailed_placement

# The wires of every changed net are torn up and routed again.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $env(FLOW_MIN_LAYER) \
  -top_routing_layer $env(FLOW_MAX_LAYER) \
  -output_drc $env(FLOW_OUT)/eco_list_drc.rpt \
  -verbose 1

filler_placement $env(FLOW_FILL_CELLS)
global_connect
check_placement

save_stage 5_4_eco_list
