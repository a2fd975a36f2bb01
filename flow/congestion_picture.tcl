# ==============================================================================
#  congestion_picture.tcl  Wire density map of the placed design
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
gui::set_display_controls "Instances/StdCells/*" visible false

# The map is RUDY, the wire demand of each net's box spread over the box. It
# counts macros and the placement blockage of the quarter as full, so only
# the rows between them can be read.
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true

# ------------------------------------------------------------------------------
#  Image
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
