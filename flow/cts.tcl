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
# Clock drivers at the rail feeds
# ============================================================================

# The frozen grid feeds the standard-cell rails through a via stack wherever
# an M5 strap of the core grid crosses them, every 5.4 um in the open core.
# The rows of the channels between the macro columns are fed at one point
# each, since each channel holds one strap. A cell at the far end of such a
# rail draws its current through up to 3.4 um of M1 and M2 followpin, about
# 95 ohm, and the clock drivers draw the most (16 to 27 uW, against about
# 1 uW for a register). The static drop at sign-off was worst at such a leaf
# buffer, 2.85 um from the single feed at the north end of the east channel.
#
# The feed length of a point on a rail is the length of rail that acts as
# its resistance to the grid: its distance to the feed beyond the last feed,
# and a*b/(a+b) between two feeds a and b away. The open core's rails reach
# at most 1.35 um. Each clock driver whose VDD pin lies over 1.5 um of rail
# from the grid is moved to the nearest feed of its rail, and the legalizer
# then gives it the nearest free sites.
proc feed_length {x feeds} {
  set before {}
  set after {}
  foreach feed $feeds {
    if {$feed <= $x} { set before $feed }
    if {$feed >= $x && $after eq ""} { set after $feed }
  }
  if {$before eq "" && $after eq ""} { return inf }
  if {$before eq ""} { return [expr {$after - $x}] }
  if {$after eq ""} { return [expr {$x - $before}] }
  if {$after == $before} { return 0 }
  set a [expr {$x - $before}]
  set b [expr {$after - $x}]
  return [expr {double($a) * $b / ($a + $b)}]
}

# The VDD rails as followpin segments on M2, each with the x of the via
# stacks that feed it, keyed by the rail's y.
proc vdd_rails {block} {
  set rails [dict create]
  set feeds [dict create]
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lassign [$box getViaXY] x y
          dict lappend feeds $y $x
        }
      } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend rails $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set result [dict create]
  dict for {y segments} $rails {
    set all [expr {[dict exists $feeds $y] ? [lsort -integer [dict get $feeds $y]] : {}}]
    foreach segment $segments {
      lassign $segment x0 x1
      set on {}
      foreach x $all { if {$x >= $x0 && $x <= $x1} { lappend on $x } }
      dict lappend result $y [list $x0 $x1 $on]
    }
  }
  return $result
}

proc clock_driver {inst} {
  if {[[$inst getMaster] getType] ne "CORE"} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# The feeds of the rail under an instance's VDD pin: the segment's feeds, or
# none when the instance sits over no rail.
proc rail_feeds {rails inst row_origin row_height} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set y [expr {$row_origin + round(double($y - $row_origin) / $row_height) * $row_height}]
  set centre [expr {$x + [$master getWidth] / 2}]
  foreach rail_y [list $y [expr {$y + $row_height}]] {
    if {![dict exists $rails $rail_y]} { continue }
    foreach segment [dict get $rails $rail_y] {
      lassign $segment x0 x1 feeds
      if {$centre >= $x0 && $centre <= $x1} { return [list $centre $feeds] }
    }
  }
  return [list $centre {}]
}

proc place_clock_drivers_at_feeds {block limit_um {move 1}} {
  set rails [vdd_rails $block]
  set row [lindex [$block getRows] 0]
  set row_origin [lindex [$row getOrigin] 1]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set limit [dbu $limit_um]
  set moved 0
  set drivers 0
  set far 0
  set worst 0
  foreach inst [$block getInsts] {
    if {![clock_driver $inst]} { continue }
    incr drivers
    lassign [rail_feeds $rails $inst $row_origin $row_height] centre feeds
    if {[llength $feeds] == 0} { continue }
    set length [feed_length $centre $feeds]
    if {$length > $worst} { set worst $length }
    if {$length <= $limit} { continue }
    incr far
    if {!$move} { continue }
    set nearest [lindex $feeds 0]
    foreach feed $feeds { if {abs($feed - $centre) < abs($nearest - $centre)} { set nearest $feed } }
    lassign [$inst getLocation] x y
    set shift [expr {$nearest - $centre}]
    set x [expr {$x + $shift - ($x + $shift) % $site_width}]
    puts [format "feed: %s from %.3f to %.3f um (%.2f um of rail)" [$inst getName] [microns $centre] [microns $nearest] [microns [feed_length $centre $feeds]]]
    $inst setLocation $x $y
    incr moved
  }
  if {$move} {
    puts "feed: $moved of $drivers clock drivers moved to the nearest feed of their rail"
  } else {
    puts [format "feed: %d of %d clock drivers over %.1f um of rail from the grid, the worst %.2f um" $far $drivers $limit_um [microns $worst]]
  }
}

place_clock_drivers_at_feeds $block 1.5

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
place_clock_drivers_at_feeds $block 1.5 0
global_connect

save_stage 4_cts
