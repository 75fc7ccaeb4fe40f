# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------------

read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $env(FLOW_DEF)

# The supply grid covers the whole block, so its layers are hidden and the
# cells, macros and pins show. A routed picture keeps the signal layers
# named in FLOW_PICTURE_LAYERS.
set shown [expr {[info exists env(FLOW_PICTURE_LAYERS)] ? $env(FLOW_PICTURE_LAYERS) : {}}]
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown} {
    lappend hidden -display_option [list Layers/[$layer getName] false]
  }
}

# The viewer leaves out cells shorter than a pixel, so a placed picture is
# drawn at a little under one row per pixel. At that scale the macros come
# out hatched as placement blockages, which is turned off so that the cells
# stand out. A routed picture stays at 0.35 um per pixel, because its wiring
# already shows the logic and the file would otherwise near 1 MB.
if {$shown eq {}} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set resolution [expr {0.95 * [ord::dbu_to_microns $row_height]}]
  lappend hidden -display_option {Blockages/Placement false}
} else {
  set resolution 0.35
}

save_image -resolution $resolution {*}$hidden $env(FLOW_IMAGE)
