# ----------------------------------------------------------------------------
# metal_eco.tcl
# Change of function in metal, on free spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $env(FLOW_IN)
set_routing_layers -signal $env(FLOW_MIN_LAYER)-$env(FLOW_MAX_LAYER) \
  -clock $env(FLOW_CLOCK_MIN_LAYER)-$env(FLOW_MAX_LAYER)

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Free spares and the change
# ============================================================================

set free {}
set stream [open $env(FLOW_SPARES)]
foreach line [split [read $stream] "\n"] {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
  lassign $line name cell x y orient state
  if {$state eq "free"} { dict lappend free $cell $name }
}
close $stream

# Lines of the change:
#   gate NAME CELL PIN=NET ...   a spare of CELL takes these connections
#                                (near=INSTANCE aims it at that cell)
#   move INSTANCE/PIN NET        an existing pin moves to another net
# A net is an existing net, a new one (named eco_*), INSTANCE/PIN for the net
# on an existing pin, or @NAME.PIN for the net on a pin of a mapped gate.
set gates {}
set moves {}
set aims {}
set stream [open $env(FLOW_METAL_ECO)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      if {[llength $words] < 4} { error "metal: cannot read '$line'" }
      set near [lsearch -inline -glob $words near=*]
      if {$near ne ""} {
        set inst [$::block findInst [string range $near 5 end]]
        if {$inst eq "NULL"} { error "metal: no cell [string range $near 5 end] in '$line'" }
        dict set aims [lindex $words 1] $inst
      }
      lappend gates [lsearch -all -inline -not -glob [lrange $words 1 end] near=*]
    }
    move {
      if {[llength $words] != 3} { error "metal: cannot read '$line'" }
      lappend moves [lrange $words 1 end]
    }
    default { error "metal: cannot read '$line'" }
  }
}
close $stream
if {![llength $gates] && ![llength $moves]} { error "metal: $env(FLOW_METAL_ECO) holds no change" }

# Cells and places as they stand, to prove that none is added, moved or
# resized
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Mapping
# ============================================================================

proc pin_iterm {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "metal: pin $name matches [llength $pin] pins" }
  sta::sta_to_db_pin $pin
}

# Each gate is aimed at the middle of the cells that drive its inputs and
# of those that its output drives, found for the gates of the change by a few
# rounds of averaging, and takes the nearest free spare of its cell. Aiming
# at every cell on an input net instead pulled gates to the far loads of the
# state decodes, 150 um off their path.
proc net_of {token} {
  global block
  if {[string first / $token] >= 0} { return [[pin_iterm $token] getNet] }
  return [$block findNet $token]
}

proc driver_point {net} {
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list [centre [$iterm getInst]]] }
  }
  return {}
}

set outputs {}
set inputs {}
foreach gate $gates {
  set connections [lassign $gate name cell]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "metal: no cell $cell" }
  foreach connection $connections {
    lassign [split $connection =] pin token
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "metal: $cell has no pin $pin" }
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set outputs $token $name
    } else {
      dict lappend inputs $name $token
    }
  }
}

# Fixed points of each gate: drivers of existing input nets, and the cells
# of moved pins or existing loads on its output
set fixed_points {}
set links {}
foreach gate $gates {
  set connections [lassign $gate name cell]
  set points {}
  foreach token [expr {[dict exists $inputs $name] ? [dict get $inputs $name] : {}}] {
    if {[string index $token 0] eq "@"} {
      dict lappend links $name [lindex [split [string range $token 1 end] .] 0]
    } elseif {[dict exists $outputs $token]} {
      dict lappend links $name [dict get $outputs $token]
    } else {
      lappend points {*}[driver_point [net_of $token]]
    }
  }
  dict set fixed_points $name $points
}
foreach gate $gates {
  set connections [lassign $gate name cell]
  foreach connection $connections {
    lassign [split $connection =] pin token
    if {![dict exists $outputs $token] || [dict get $outputs $token] ne $name} continue
    foreach other $gates {
      set other_name [lindex $other 0]
      if {[dict exists $inputs $other_name] && $token in [dict get $inputs $other_name]} { dict lappend links $name $other_name }
      foreach other_token [expr {[dict exists $inputs $other_name] ? [dict get $inputs $other_name] : {}}] {
        if {$other_token eq "@$name.$pin"} { dict lappend links $name $other_name }
      }
    }
    foreach move $moves {
      if {[lindex $move 1] eq $token} { dict lappend fixed_points $name [centre [[pin_iterm [lindex $move 0]] getInst]] }
    }
  }
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

set all_fixed {}
dict for {name points} $fixed_points { lappend all_fixed {*}$points }
if {![llength $all_fixed]} { error "metal: the change joins no existing cell" }
set targets {}
foreach gate $gates { dict set targets [lindex $gate 0] [mean $all_fixed] }
# A gate that names a cell to stand near, such as a buffer that drives a
# long wire from its source, is aimed at that cell alone.
dict for {name inst} $aims { dict set targets $name [centre $inst] }
for {set round 0} {$round < 20} {incr round} {
  foreach gate $gates {
    set name [lindex $gate 0]
    if {[dict exists $aims $name]} continue
    set points [dict get $fixed_points $name]
    foreach other [expr {[dict exists $links $name] ? [dict get $links $name] : {}}] { lappend points [dict get $targets $other] }
    if {[llength $points]} { dict set targets $name [mean $points] }
  }
}

set mapping {}
set report [open $env(FLOW_OUT)/metal_mapping.txt w]
foreach gate $gates {
  lassign $gate name cell
  lassign [dict get $targets $name] x y
  if {![dict exists $free $cell] || ![llength [dict get $free $cell]]} { error "metal: no free spare $cell for $name" }
  set best ""
  set best_distance 0
  foreach spare [dict get $free $cell] {
    lassign [centre [$block findInst $spare]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $best]
  dict set mapping $name $best
  puts $report [format "%-14s %-22s %-22s aimed at %6.1f %6.1f um, %5.1f um away" $name $cell $best \
    [microns $x] [microns $y] [microns $best_distance]]
}
close $report

# ============================================================================
# Connections
# ============================================================================

global_route -start_incremental

set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

proc connect_pin {iterm net_name} {
  global block mapping
  if {[string index $net_name 0] eq "@"} {
    lassign [split [string range $net_name 1 end] .] mapped pin
    set net [[[$block findInst [dict get $mapping $mapped]] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal: $net_name has no net" }
  } elseif {[string first / $net_name] >= 0} {
    set net [[pin_iterm $net_name] getNet]
    if {$net eq "NULL"} { error "metal: $net_name has no net" }
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} { error "metal: no net $net_name" }
      set net [odb::dbNet_create $block $net_name]
    }
  }
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

foreach gate $gates {
  set connections [lassign $gate name cell]
  set inst [$block findInst [dict get $mapping $name]]
  $inst setDoNotTouch 0
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: $cell has no pin $pin" }
    connect_pin $iterm $net_name
  }
}

foreach move $moves {
  lassign $move pin_name net_name
  connect_pin [pin_iterm $pin_name] $net_name
}

# A spare input that a gate left on its tie net keeps it. Every net whose
# pins changed is routed again, and no other.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $env(FLOW_MIN_LAYER) \
  -top_routing_layer $env(FLOW_MAX_LAYER) \
  -output_drc $env(FLOW_OUT)/metal_drc.rpt \
  -verbose 1
global_connect

# ============================================================================
# Proof of a metal-only change
# ============================================================================

set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    puts "metal: $name was added"
    incr faults
  } elseif {[dict get $before $name] ne $now} {
    puts "metal: $name changed from [dict get $before $name] to $now"
    incr faults
  }
  dict unset before $name
}
dict for {name place} $before {
  puts "metal: $name was removed"
  incr faults
}
if {$faults} { error "metal: $faults cells added, removed, moved or resized" }

set stream [open $env(FLOW_OUT)/metal_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $stream $name }
close $stream
puts "metal: [llength $gates] spares used, [llength $moves] pins moved, [dict size $touched] nets routed again"

save_stage 5_5_metal
