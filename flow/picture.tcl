# ==============================================================================
#  picture.tcl  Picture of the placed design by unit
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# ------------------------------------------------------------------------------
#  Display
# ------------------------------------------------------------------------------
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true

# Lanes, front end, decision, estimator and register file in colours of their
# own; the store, sequencer and crossings stay grey.
set patterns {}
set lane_count [expr {[info exists ::env(PICTURE_LANES)] ? $::env(PICTURE_LANES) : 4}]
for {set lane 0} {$lane < $lane_count} {incr lane} { lappend patterns "g_lane*${lane}*.u_lane.*" }
set colour 0
foreach pattern [concat $patterns u_gram.* u_decision.* u_estimator.* u_ahb.*] {
    select -type Inst -name $pattern -highlight $colour
    incr colour
}

# ------------------------------------------------------------------------------
#  Image
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
