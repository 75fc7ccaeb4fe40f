# ----------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay, skew and port and macro offsets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $env(FLOW_IN)
read_constraints
set parasitics $env(FLOW_PARASITICS)
read_parasitics $parasitics [expr {$parasitics eq "spef" ? $env(FLOW_SPEF) : ""}]

set block [ord::get_db_block]
set corners {slow fast}
set clock_name [get_name [lindex [all_clocks] 0]]

# ============================================================================
# Registers, port registers and macros
# ============================================================================

set registers {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend registers [$inst getName]
}

# A register is gated when its clock passes a clock gate on the way.
foreach name $registers {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} { dict set gated $name 1; break }
    set net [[$driver findITerm A] getNet]
  }
}

set skipped {clk rst_n scan_en}
set port_registers {}
set lonely {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regsub {\[.*} $port {}] in $skipped} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  set found [registers_from [$bterm getNet] $direction]
  if {![llength $found]} { lappend lonely $port }
  foreach name $found { dict set port_registers $name 1 }
}

set macro_feeds {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set feeds {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    foreach driver [registers_from [$iterm getNet] backward] { dict set feeds $driver 1 }
  }
  dict set macro_feeds [$inst getName] [dict keys $feeds]
}

# ============================================================================
# Report
# ============================================================================

set out [open $env(FLOW_REPORT) w]
puts $out [format "%-34s %s" clock $clock_name]
puts $out [format "%-34s %d" registers [llength $registers]]
puts $out [format "%-34s %d" gated_registers [dict size $gated]]
puts $out [format "%-34s %d" port_registers [dict size $port_registers]]
puts $out [format "%-34s %s" ports_without_register [expr {[llength $lonely] ? [join $lonely ,] : "none"}]]

foreach corner $corners {
  set all {}
  set free {}
  set behind_gates {}
  foreach name $registers {
    set time [rising_arrival $name/CLK $corner]
    dict set all $name $time
    if {[dict exists $gated $name]} { lappend behind_gates $time } else { lappend free $time }
  }
  set times [dict values $all]
  set average [mean $times]
  set port_offset 0.0
  set port_worst ""
  foreach name [dict keys $port_registers] {
    set offset [expr {abs([dict get $all $name] - $average)}]
    if {$offset > $port_offset} {
      set port_offset $offset
      set port_worst $name
    }
  }

  puts $out ""
  puts $out [format "%-34s %s" corner $corner]
  puts $out [format "%-34s %.1f" insertion_min_ps [tcl::mathfunc::min {*}$times]]
  puts $out [format "%-34s %.1f" insertion_mean_ps $average]
  puts $out [format "%-34s %.1f" insertion_max_ps [tcl::mathfunc::max {*}$times]]
  puts $out [format "%-34s %.1f" skew_ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  puts $out [format "%-34s %.1f" free_mean_ps [mean $free]]
  puts $out [format "%-34s %.1f" gated_mean_ps [mean $behind_gates]]
  puts $out [format "%-34s %.1f (%s)" port_offset_ps $port_offset $port_worst]

  # A macro leads when its clock comes before that of the registers that
  # feed it.
  dict for {macro feeds} $macro_feeds {
    set own [rising_arrival $macro/clk $corner]
    set lead [expr {[llength $feeds] ? [mean [lmap name $feeds { dict get $all $name }]] - $own : "nan"}]
    puts $out [format "%-34s %.1f lead %.1f over %d registers" macro_[string map {. _} $macro] $own $lead [llength $feeds]]
  }
}
close $out
