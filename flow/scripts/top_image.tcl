# Picture of the top: the slices and the cells of the bands
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(TOP_DEF)

# The slices show by their M4 obstruction; the supply straps are left out. A
# routed top also shows its M7 wires over the slices.
gui::set_display_controls "Layers/*" visible false
set layers [expr {[info exists ::env(TOP_IMAGE_LAYERS)] ? $::env(TOP_IMAGE_LAYERS) : "M4"}]
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true

# A session without a window has no view size yet, so the area is given. At
# 940 pixels the picture stays under 300 kB; at 900 and below the cells are
# no longer drawn.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width 940 $::env(TOP_IMAGE)
