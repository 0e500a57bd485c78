# Layout picture of a stage

set level_dir $::env(LEVEL_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $level_dir/$stage.odb

# The viewer draws nothing until the console has printed once after the
# load, so save_image would fail without this line
puts "picture of [[ord::get_db_block] getName] at $stage"

# Cells, macros and pins without the supply grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set margin [expr {0.02 * [ord::dbu_to_microns [$die dx]]}]
set area [list \
  [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
# The top needs more pixels, or its cells are too small to be drawn
set width [expr {[ord::dbu_to_microns [$die dx]] > 200 ? 3200 : 500}]
save_image -area $area -width $width $level_dir/reports/$stage.png
