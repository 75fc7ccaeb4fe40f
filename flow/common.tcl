# ----------------------------------------------------------------------------
# common.tcl
# Library loading and stage helpers for the flow scripts
# ----------------------------------------------------------------------------

proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS_SLOW) { read_liberty -corner slow $lib }
  foreach lib $::env(FLOW_LIBS_FAST) { read_liberty -corner fast $lib }
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_LEFS) { read_lef $lef }
}

# Once the tree is built, the port delays count from the registers' mean
# clock arrival, and clock wires take the values of their own layers.
proc read_constraints {} {
  set ::scan_en_free $::env(FLOW_SCAN_EN_FREE)
  set ::clock_tree_built [expr {[info exists ::env(FLOW_CLOCK_TREE_BUILT)] && $::env(FLOW_CLOCK_TREE_BUILT)}]
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
  if {$::clock_tree_built} { set_wire_rc -clock -layers $::env(FLOW_CLOCK_WIRE_LAYERS) }
}

# Wire parasitics of a stage: placement, global_routing or spef (read from
# the extraction of a routed DEF, flow/extract.tcl). The kit has one set of
# extraction rules, so both corners read the same SPEF.
#
# Once the tree is built, the port delays count from the registers' mean
# clock arrival, which the timer measures on the wires that it holds when the
# constraints are read. The constraints are then read again on the new wires,
# as sign-off reads its constraints after its parasitics, and the wires once
# more, since a load that the constraints set reaches only wires read after
# it. Read before the wires, the mean arrival at FF came out 7.7 ps late, and
# the flow read hold at the quantizer's inputs that much better than sign-off
# (run hold_release12).
proc read_parasitics {kind spef} {
  load_parasitics $kind $spef
  if {$::clock_tree_built} {
    read_constraints
    load_parasitics $kind $spef
  }
}

proc load_parasitics {kind spef} {
  if {$kind eq "spef"} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
  } else {
    estimate_parasitics -$kind
  }
}

proc save_stage {name} {
  write_db  $::env(FLOW_OUT)/$name.odb
  write_def $::env(FLOW_OUT)/$name.def
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# ============================================================================
# Clock arrivals and register tracing
# ============================================================================

# The rising clock arrival at a pin at one corner, midway between early and
# late, as the sign-off port-skew check takes it.
proc rising_arrival {pin corner} {
  set clock [get_name [lindex [all_clocks] 0]]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin: $text"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# The scan flops that a net reaches (forward), or that reach it (backward),
# through logic alone.
proc registers_from {net direction {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      lappend found [$inst getName]
    } elseif {![$master isBlock] && ![$master isSequential] && $depth < 12} {
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] in {POWER GROUND}} continue
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend found {*}[registers_from [$next getNet] $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# ============================================================================
# Strict queries
# ============================================================================

set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

# Each pattern of a query is tried alone, so one that matches nothing is
# found even beside others that match.
proc strict_queries {} {
  foreach command $::query_commands {
    if {[info commands ::relaxed_$command] ne ""} continue
    rename ::$command ::relaxed_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::relaxed_@ {*}$args]
      if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
        foreach pattern [lindex $args end] {
          if {![llength [::relaxed_@ {*}[lrange $args 0 end-1] $pattern]]} { error "@ $pattern matches nothing" }
        }
      }
      return $found
    }]
  }
}

proc relaxed_queries {} {
  foreach command $::query_commands {
    if {[info commands ::relaxed_$command] eq ""} continue
    rename ::$command {}
    rename ::relaxed_$command ::$command
  }
}
