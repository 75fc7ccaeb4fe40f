# ----------------------------------------------------------------------------
# record_paths.tcl
# Worst paths, port slacks and hold buffers of one corner
# ----------------------------------------------------------------------------

# ============================================================================
# Design at one corner
# ============================================================================

# The cell libraries are read before the macro libraries, because the first
# library read sets the time and load units and the macros' are ns and pF.
# Only the corner's own libraries are loaded, as in the sign-off sessions.
foreach lib $env(RECORD_LIBS) { read_liberty $lib }
read_verilog $env(RECORD_NETLIST)
link_design $env(FLOW_TOP)

# The constraints are those that sign-off wrote for this mode and corner,
# with every port delay already taken from its own mean clock arrival. That
# file gives times in ns and loads in fF, so the units are set for reading
# and set back to the libraries' ps for the report.
set_cmd_units -time ns -capacitance fF
read_sdc $env(RECORD_SDC)
set_cmd_units -time ps -capacitance fF
read_spef $env(RECORD_SPEF)

set side    $env(RECORD_SIDE)
set count   $env(RECORD_PATH_COUNT)
set out     [open $env(RECORD_OUT).new w]
set clock   [lindex [all_clocks] 0]

puts $out "mode\t$env(RECORD_MODE)"
puts $out "corner\t$env(RECORD_CORNER)"
puts $out "side\t$side"
puts $out "period_ps\t[get_property $clock period]"

# ============================================================================
# Path rows
# ============================================================================

proc is_buffer {pin} {
  if {[get_property $pin is_port]} { return 0 }
  set instance [get_cells -of_objects $pin]
  expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}
}

# The registers whose names match a pattern.
proc registers {pattern} {
  set found {}
  foreach cell $::all_registers {
    if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

# One row for each path end: slack in ps, start and end pins, the cells on the
# data path and how many of them are buffers or inverters.
proc path_row {kind path_end} {
  set stages 0
  set buffers 0
  set points [get_property $path_end points]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    incr stages
    if {[is_buffer $pin]} { incr buffers }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  format "%s\t%.3f\t%s\t%s\t%d\t%d" $kind [get_property $path_end slack] $start $end $stages $buffers
}

# ============================================================================
# Worst paths
# ============================================================================

set path_ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $path_ends]} { error "no $side path in mode $env(RECORD_MODE)" }
foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
  puts $out "path\t[path_row worst $path_end]"
}

# ============================================================================
# Interfaces
# ============================================================================

# The specification's port budgets hold in the functional mode, so the
# interfaces are reported in that mode alone.
if {$env(RECORD_MODE) eq "func"} {
  set interfaces [dict create \
    coef_inputs   [list -from [get_ports {coef_valid coef_addr* coef_data* coef_last}]] \
    rec_inputs    [list -from [get_ports {rec_valid rec_data* rec_last}]] \
    ready_outputs [list -to   [get_ports {coef_ready rec_ready}]] \
    bin_outputs   [list -to   [get_ports {bin_valid bin_ctx_* bin_bypass*}]] \
    bin_ready     [list -from [get_ports bin_ready]]]
  dict for {name ports} $interfaces {
    set path_ends [find_timing_paths -path_delay $side {*}$ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} { error "no $side path at interface $name" }
    puts $out "port\t[path_row $name [lindex $path_ends 0]]"
  }
}

# ============================================================================
# Units and tight spots
# ============================================================================

# The worst path into the registers and macros of each unit, then the
# specification's tight paths: the coefficient bus into the tile-store macros,
# the context read-modify-write into the live states, and the Rice chain into
# the lane parameters and the Rice statistics.
if {$env(RECORD_MODE) eq "func"} {
  set units {u_tile_store u_record_store u_cu_sequencer u_scan_reader u_significance_unit
             u_level_unit u_bin_merge u_context_file u_bin_output}
  set all_registers [all_registers -cells]
  foreach unit $units {
    set ends [concat [registers $unit.*] [get_cells -quiet -filter "is_macro == 1" $unit.*]]
    if {![llength $ends]} { error "unit $unit has no register or macro" }
    set path_ends [find_timing_paths -path_delay $side -to $ends -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends]} { puts $out "unit\t[path_row $unit [lindex $path_ends 0]]" }
  }

  set tile_macros [get_cells -filter "ref_name == fakeram7_64x256" u_tile_store.*]
  set tile_inputs [get_pins -of_objects $tile_macros -filter "direction == input && is_clock == 0"]
  set context     [registers u_context_file.*]
  set states      [registers u_context_file.g_context*]
  set level       [registers u_level_unit.*]
  set lanes       {}
  foreach pattern {rice_state* chain_step* chain_ceiling* r_data*} {
    lappend lanes {*}[registers u_level_unit.$pattern]
  }
  set spots [dict create \
    tile_store_inputs [list -to $tile_inputs] \
    context_update    [list -from $context -to $states] \
    rice_chain        [list -from $level -to $lanes]]

  # The statistics of persistent Rice adaptation exist in the final revision
  # only. A group's first parameter reads them, and its first remainder
  # updates them.
  set statistics [registers u_level_unit.g_class*]
  if {[llength $statistics]} {
    dict set spots statistics_read   [list -from $statistics -to $lanes]
    dict set spots statistics_update [list -from $level -to $statistics]
  }

  dict for {name bounds} $spots {
    set path_ends [find_timing_paths -path_delay $side {*}$bounds -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} { error "no $side path at $name" }
    puts $out "spot\t[path_row $name [lindex $path_ends 0]]"
  }
}

# ============================================================================
# Hold buffers
# ============================================================================

# The hold repair names its buffers hold<N>, and a listed ECO edit eco_hold.
# Each is classed by the pins that it finally drives, through any chain of
# buffers, and a buffer that ends on register data pins by where its worst
# hold path starts.
proc leaf_loads {pin {depth 0}} {
  set loads {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return $loads }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { lappend loads $port }
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[is_buffer $load] && $depth < 16} {
      set next [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      lappend loads {*}[leaf_loads $next [expr {$depth + 1}]]
    } else {
      lappend loads $load
    }
  }
  return $loads
}

proc load_class {load} {
  if {[llength [get_ports -quiet [get_full_name $load]]]} { return port }
  set cell [get_property [get_cells -of_objects $load] ref_name]
  set pin  [get_property $load lib_pin_name]
  if {$cell eq "fakeram7_64x256"} {
    return [expr {[string match wd_in* $pin] ? "tile_data" : "tile_control"}]
  }
  if {[string match fakeram* $cell]} { return macro }
  if {$pin eq "SI"} { return scan }
  return register
}

if {[info exists env(RECORD_HOLD_BUFFERS)] && $env(RECORD_HOLD_BUFFERS)} {
  set rank {tile_data 0 tile_control 1 macro 2 port 3 scan 4 register 5}
  set found 0
  foreach cell [get_cells -quiet {hold* eco_hold*}] {
    if {![regexp {^(hold|eco_hold)[0-9_]*$} [get_full_name $cell]]} continue
    incr found
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set class register
    set first ""
    foreach load [leaf_loads $output] {
      set this [load_class $load]
      if {$first eq "" || [dict get $rank $this] < [dict get $rank $class]} {
        set class $this
        set first [get_full_name $load]
      }
    }
    if {$class eq "register"} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set path_ends [find_timing_paths -path_delay min -through $input -group_path_count 1 -endpoint_path_count 1]
      set class other
      # A path from an input port starts at the port object itself, which
      # has no is_port property.
      if {[llength $path_ends]} {
        set start [get_property [lindex $path_ends 0] startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]]} {
          set class port
        }
      }
    }
    puts $out [format "hold_buffer\t%s\t%s\t%.4f\t%s\t%s" [get_full_name $cell] [get_property $cell ref_name] \
      [get_property [get_property $cell liberty_cell] area] $class $first]
  }
  if {!$found} { error "no hold buffer in the netlist" }
}

close $out
file rename -force $env(RECORD_OUT).new $env(RECORD_OUT)
