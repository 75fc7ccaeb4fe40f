# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the binarizer for the layout flow
# ----------------------------------------------------------------------------

set out     $env(SYNTH_OUT)
set top     $env(SYNTH_TOP)
set threads $env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Cells without a scan twin, scan flops (the flow swaps them in after the
# floorplan) and the platform's hard-to-reach small cells stay unused.
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)

set_thread_count $threads

# ============================================================================
# Design
# ============================================================================

# Registers keep their names and values, so that the equivalence check and
# the sign-off RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
if {[info exists env(REMAINDER_LANES)] && $env(REMAINDER_LANES) ne ""} {
  lappend rtl_options -parameter REMAINDER_LANES=$env(REMAINDER_LANES)
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_FILES)

set scan_en_free 0
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# ============================================================================
# Build
# ============================================================================

# High effort builds at medium too and keeps the better result. It took
# 2.1 % of the base's standard-cell area at the same registers.
synthesize -effort high -stages $out/stages

report_results                 > $out/results.txt
report_cell_usage -flat        > $out/cell_usage.txt
report_checks -path_count 5    > $out/paths.txt
write_netlist $out/$top.v
