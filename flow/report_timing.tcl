# ----------------------------------------------------------------------------
# report_timing.tcl
# Slack, area and utilization of a stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $env(FLOW_IN)
read_constraints
set_routing_layers -signal $env(FLOW_MIN_LAYER)-$env(FLOW_MAX_LAYER)

set report $env(FLOW_REPORT)
set parasitics [expr {[info exists env(FLOW_PARASITICS)] ? $env(FLOW_PARASITICS) : "placement"}]
read_parasitics $parasitics [expr {$parasitics eq "spef" ? $env(FLOW_SPEF) : ""}]

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report.setup
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report.hold

# The worst slack over the path groups of one scene.
proc slack_of {side scene} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only -digits 2]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)$} $line -> slack]} { lappend slacks $slack }
  }
  if {![llength $slacks]} { error "no slack in: $text" }
  return [tcl::mathfunc::min {*}$slacks]
}

set block [ord::get_db_block]
set std_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set std_area [expr {$std_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set out [open $report w]
puts $out "mode          $env(FLOW_MODE)"
puts $out "setup_wns_ps  [slack_of max slow]"
with_output_to_variable tns {report_tns -max -digits 1}
puts $out "setup_tns_ps  [lindex [string trim $tns] end]"
puts $out "hold_wns_ps   [slack_of min fast]"
puts $out "hold_slow_ps  [slack_of min slow]"
puts $out "max_slew_violations        [sta::max_slew_violation_count]"
puts $out "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $out "cells         $cells"
puts $out "cell_area_um2 [format %.1f $std_area]"
puts $out "utilization   [format %.4f [expr {$std_area / ($core_area - $macro_area)}]]"
close $out
