# ----------------------------------------------------------------------------
# route_global.tcl
# Global route, repair on routed wires, antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $env(FLOW_IN)
read_constraints
set_dont_use $env(FLOW_DONT_USE)

# ============================================================================
# Layers
# ============================================================================

# Signals route on M2 to M7 and leave M8 and M9 to the supply mesh. Clock
# trunks keep to M4 and above, where the wires are wider.
set_routing_layers -signal $env(FLOW_MIN_LAYER)-$env(FLOW_MAX_LAYER) \
  -clock $env(FLOW_CLOCK_MIN_LAYER)-$env(FLOW_MAX_LAYER)

# The macros block M1 to M4, so over the north band horizontal wires have M6
# alone. The adjustment stays at the platform's value to keep those tracks.
set_global_routing_layer_adjustment $env(FLOW_MIN_LAYER)-$env(FLOW_MAX_LAYER) $env(FLOW_ROUTE_ADJUSTMENT)

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_report_file $env(FLOW_OUT)/congestion.rpt -verbose
read_parasitics global_routing {}

# ============================================================================
# Repair on routed wires
# ============================================================================

# Cells that the repairs add or move are placed again and their nets routed
# again within the same session.
global_route -start_incremental
repair_design
repair_timing -setup_margin $env(FLOW_SETUP_MARGIN) -hold_margin $env(FLOW_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
read_parasitics global_routing {}

# ============================================================================
# Antennas
# ============================================================================

repair_antennas
check_antennas -report_file $env(FLOW_OUT)/antennas.rpt

check_placement
global_connect

save_stage 5_1_global
