# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree and post-tree repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $env(FLOW_IN)
read_constraints
set_routing_layers -signal $env(FLOW_MIN_LAYER)-$env(FLOW_MAX_LAYER)
set_dont_use $env(FLOW_DONT_USE)

set block [ord::get_db_block]

# ============================================================================
# Names
# ============================================================================

# A bare bracket in a name (the scan-out buffers and their nets) reads as a
# bus bit to the parasitics reader, which then finds no such pin and leaves
# the net without parasitics. Such names take underscores from here on.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {(^|[^\\])\[[^]]*\][^\[]} $name]} { $object rename [string map {[ _ ] {}} $name] }
}

# ============================================================================
# Clock wires
# ============================================================================

# The platform's clock wire estimate is far above the resistance of the
# layers that the tree is routed on, so it is taken from those layers.
set_wire_rc -clock -layers $env(FLOW_CLOCK_WIRE_LAYERS)

# ============================================================================
# Tree
# ============================================================================

# The macro clock pins stay on the clock net. The builder gives each macro a
# buffer of its own and balances it with the registers, which put every
# macro within 15 ps of the registers that write it. Taking the pins off and
# hanging them on the register tree afterwards left them up to 28 ps late and
# cost 1,500 more hold buffers (run clock_tree_first).
# The tile store's stage and read gates and the scan reader's ring and head
# gates each clock about 260 registers across the core height. Each such gate
# is copied into the regions of its registers, so that its branch stays
# local and routing adds little to its skew.
clock_tree_synthesis \
  -clone_clock_gates \
  -buf_list $env(FLOW_CTS_BUFFERS) \
  -root_buf $env(FLOW_CTS_ROOT_BUFFER) \
  -no_inverters \
  -max_skew $env(FLOW_CTS_MAX_SKEW) \
  -sink_clustering_size $env(FLOW_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $env(FLOW_CTS_CLUSTER_DIAMETER)

# ============================================================================
# Post-tree constraints and repair
# ============================================================================

# With the tree built, the constraints take the port delays from the mean
# arrival at the registers, so they are read again.
set env(FLOW_CLOCK_TREE_BUILT) 1
read_constraints
read_parasitics placement {}

repair_design
repair_timing -setup_margin $env(FLOW_SETUP_MARGIN) -hold_margin $env(FLOW_HOLD_MARGIN)
detailed_placement
check_placement
global_connect

save_stage 4_cts
