# ----------------------------------------------------------------------------
# place_stitch.tcl
# First global placement and scan stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $env(FLOW_IN)
read_constraints
set_routing_layers -signal $env(FLOW_MIN_LAYER)-$env(FLOW_MAX_LAYER)

source [file join [file dirname [info script]] spares.tcl]

# A quick placement by wire length alone gives the places that the chains
# follow; the timed placement after stitching starts afresh.
global_placement -density $env(FLOW_DENSITY)

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

save_stage 3_1_stitch
