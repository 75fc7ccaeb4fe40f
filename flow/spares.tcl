# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups on a fixed grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ============================================================================
# Grid
# ============================================================================

# The north band's macros hang in stacks from the core's top. The south
# band lies below them, and the channels between their columns.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set top_macros {}
set edges [list [list [$core xMin] [$core xMax] [$core yMax]]]
while {[llength $edges]} {
  set edges [lassign $edges edge]
  lassign $edge ex0 ex1 ey
  foreach macro $macros {
    lassign $macro x0 x1 y0 y1
    if {$x1 <= $ex0 || $x0 >= $ex1 || abs($ey - $y1) > [dbu 1.0]} continue
    if {[list $x0 $x1 $y0] in $top_macros} continue
    lappend top_macros [list $x0 $x1 $y0]
    lappend edges [list $x0 $x1 $y0]
  }
}
set band_top [tcl::mathfunc::min {*}[lmap macro $top_macros { lindex $macro 2 }]]

set columns {}
foreach macro [lsort -integer -index 0 $top_macros] {
  lassign $macro x0 x1 y0
  if {[llength $columns] && $x0 <= [lindex $columns end 1]} {
    lassign [lindex $columns end] c0 c1 cy
    lset columns end [list $c0 [expr {max($c1, $x1)}] [expr {min($cy, $y0)}]]
  } else {
    lappend columns [list $x0 $x1 $y0]
  }
}

set points {}
set pitch [dbu $env(FLOW_SPARE_PITCH)]
set band_rows $env(FLOW_SPARE_BAND_ROWS)
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set row 0} {$row < $band_rows} {incr row} {
    lappend points [list $x [expr {[$core yMin] + ($band_top - [$core yMin]) * (2 * $row + 1) / (2 * $band_rows)}]]
  }
}

# The gaps between the columns that exceed the pair gap are the channels.
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap < [dbu $env(FLOW_SPARE_MIN_CHANNEL)]} continue
  set x [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  set y0 [expr {max([lindex $left 2], [lindex $right 2])}]
  set count [expr {max(1, round(double([$core yMax] - $y0) / [dbu $env(FLOW_SPARE_CHANNEL_PITCH)]))}]
  for {set k 0} {$k < $count} {incr k} {
    lappend points [list $x [expr {$y0 + ([$core yMax] - $y0) * (2 * $k + 1) / (2 * $count)}]]
  }
}

foreach point $env(FLOW_SPARE_EXTRA) {
  lassign [split $point ,] x y
  lappend points [list [dbu $x] [dbu $y]]
}

# ============================================================================
# Rows
# ============================================================================

# Free spans of each row, less the taps and earlier groups
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { lappend fixed $inst }
}

proc occupied {x0 y0 x1 y1} {
  set spans {}
  foreach inst $::fixed {
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend spans [list [$box xMin] [$box xMax]]
  }
  lsort -integer -index 0 $spans
}

# Places the cells side by side from x in one row, stepping over what stands
# there. Returns the places, or nothing where the row is too short.
proc fit_row {row_entry x masters} {
  lassign $row_entry rx0 ry0 rx1 ry1 row
  set site [[$row getSite] getWidth]
  set cursor [expr {$rx0 + int(ceil(double(max($x, $rx0) - $rx0) / $site)) * $site}]
  set spans [occupied $rx0 $ry0 $rx1 $ry1]
  set places {}
  foreach master $masters {
    set width [$master getWidth]
    foreach span $spans {
      lassign $span s0 s1
      if {$cursor < $s1 && $cursor + $width > $s0} {
        set cursor [expr {$rx0 + int(ceil(double($s1 - $rx0) / $site)) * $site}]
      }
    }
    if {$cursor + $width > $rx1} { return {} }
    lappend places [list $master $cursor $ry0 [$row getOrient]]
    incr cursor $width
  }
  return $places
}

# The lower half of a group goes into the row that holds the point, and the
# upper half into the row above it, with the same extent.
proc fit_group {x y lower upper} {
  foreach entry $::rows {
    lassign $entry rx0 ry0 rx1 ry1 row
    if {$x < $rx0 || $x >= $rx1 || $y < $ry0 || $y >= $ry1} continue
    foreach above $::rows {
      if {[lindex $above 1] != $ry1 || [lindex $above 0] > $x || [lindex $above 2] <= $x} continue
      set lower_places [fit_row $entry $x $lower]
      set upper_places [fit_row $above $x $upper]
      if {[llength $lower_places] && [llength $upper_places]} { return [list $lower_places $upper_places] }
    }
  }
  return {}
}

# ============================================================================
# Groups
# ============================================================================

proc masters {names} {
  lmap name $names {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    set master
  }
}
set lower [masters $env(FLOW_SPARE_LOWER)]
set upper [masters $env(FLOW_SPARE_UPPER)]
set half_width 0
foreach half [list $lower $upper] {
  set width 0
  foreach master $half { incr width [$master getWidth] }
  set half_width [expr {max($half_width, $width / 2)}]
}

set clock_net   [[$block findBTerm $env(FLOW_CLOCK_PORT)] getNet]
set scan_enable [[$block findBTerm $env(FLOW_SCAN_ENABLE)] getNet]

# A point under a macro or a keep-out moves to the nearest rows that take the
# whole group, a row height or 2 um at a time.
set row_height [dbu 0.27]
set offsets {}
for {set dy 0} {$dy <= 24} {incr dy} {
  for {set dx 0} {$dx <= 6} {incr dx} {
    foreach sy [expr {$dy ? {1 -1} : {1}}] {
      foreach sx [expr {$dx ? {1 -1} : {1}}] { lappend offsets [list [expr {$sx * $dx * [dbu 2.0]}] [expr {$sy * $dy * $row_height}]] }
    }
  }
}
set offsets [lsort -command {apply {{a b} {
  expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1])}
}}} $offsets]

set plan [open $env(FLOW_OUT)/spares.txt w]
set group 0
foreach point $points {
  lassign $point px py
  set halves {}
  foreach offset $offsets {
    set halves [fit_group [expr {$px + [lindex $offset 0] - $half_width}] [expr {$py + [lindex $offset 1]}] $lower $upper]
    if {[llength $halves]} break
  }
  if {![llength $halves]} { error "spares: no room for a group near [microns $px] [microns $py] um" }

  set prefix [format "spare_%02d" $group]
  set counts {}
  foreach places $halves half {0 1} {
    set tie [odb::dbNet_create $block "${prefix}_tie$half"]
    set cells {}
    foreach place $places {
      lassign $place master x y orient
      set kind [string tolower [lindex [split [$master getName] _] 0]]
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend cells $inst
      lappend fixed $inst
      puts $plan [format "%-24s %-22s %10.3f %10.3f %s" [$inst getName] [$master getName] [microns $x] [microns $y] $orient]
    }

    # Inputs tie low, outputs stay open. A spare flip-flop is clocked from
    # the tree and takes its place in a scan chain at stitching.
    foreach inst $cells {
      set master [$inst getMaster]
      if {[string match TIE* [$master getName]]} {
        [$inst findITerm [[lindex [lmap m [$master getMTerms] { if {[$m getIoType] eq "OUTPUT"} { set m } else continue }] 0] getName]] connect $tie
        $inst setDoNotTouch 1
        continue
      }
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $tie
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { [$inst findITerm [$mterm getName]] connect $tie }
      }
      $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
  }
  incr group
}
close $plan
puts "spares: $group groups of [expr {[llength $lower] + [llength $upper]}] cells"
