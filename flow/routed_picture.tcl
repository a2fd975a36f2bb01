# ==============================================================================
#  routed_picture.tcl  Picture of the routed design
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
# Signal wires on M3 to M7, without the cells and the M2 rails, which would
# cover them.
gui::set_display_controls "Layers/*" visible false
foreach layer {M3 M4 M5 M6 M7} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# ------------------------------------------------------------------------------
#  Image
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
