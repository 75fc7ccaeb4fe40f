# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set top  $env(FLOW_TOP)
set out  $env(FLOW_OUT)
set view $env(FLOW_VIEW)
set spef $out/$top.spef

# ============================================================================
# Abstract and parasitics
# ============================================================================

if {$view eq "abstract"} {
  read_libraries
  read_db $env(FLOW_IN)

  # Every routing layer that the block uses is blocked over the whole die, as
  # the kit's SRAM abstracts are. Only M1 to M7 keep their obstruction, so that
  # the supply pins on M8 and M9 stay open to the grid above.
  write_abstract_lef -bloat_occupied_layers $out/work/abstract.lef
  set obstructed $env(FLOW_OBSTRUCTED)
  set source [open $out/work/abstract.lef]
  set lef [open $out/$top.lef w]
  set in_obs 0
  set keep 1
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set keep 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set keep [expr {$layer in $obstructed}] }
    if {$keep} { puts $lef $line }
  }
  close $source
  close $lef

  # The kit has one set of extraction rules, so one SPEF serves every corner.
  extract_parasitics -ext_model_file $env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exit
}

# ============================================================================
# Constraints of a mode
# ============================================================================

# Read as the block is timed at sign-off, with the tree built and the port
# delays counted from the mean clock arrival at the registers. The SPEF is read
# again after the constraints, because the timer keeps the net models that the
# mean arrival was measured on, and the later set_load would not reach them.
if {$view eq "sdc"} {
  read_libraries
  read_db $env(FLOW_IN)
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  read_constraints
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  write_sdc -digits 4 $out/${top}_$env(FLOW_MODE).sdc
  exit
}

# ============================================================================
# Timing model of one corner
# ============================================================================

# One corner a session, because with several loaded the fast model takes
# the slow corner's clock-to-output.
if {$view eq "liberty"} {
  set corner $env(FLOW_CORNER)
  define_corners $corner
  foreach lib $env(FLOW_VIEW_LIBS) { read_liberty -corner $corner $lib }
  read_lef $env(FLOW_TECH_LEF)
  foreach lef $env(FLOW_LEFS) { read_lef $lef }
  read_db $env(FLOW_IN)
  read_spef -corner $corner $spef
  read_constraints
  read_spef -corner $corner $spef
  write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
  exit
}

error "unknown view $view"
