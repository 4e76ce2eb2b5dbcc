# Picture of a placed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros, pins and the grid, without signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible $::env(SHOW_GRID)
gui::set_display_controls "Nets/Ground" visible $::env(SHOW_GRID)
gui::set_display_controls "Nets/Signal" visible $::env(SHOW_ROUTING)
gui::set_display_controls "Nets/Clock" visible $::env(SHOW_ROUTING)
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false

# Rails, cell metal and the upper mesh hide the cells, so those layers stay off
foreach layer $::env(HIDE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible false
}

# Cells too small to draw show as placement density
if { $::env(DENSITY_MAP) } {
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# Draw the whole die, since without an area the picture comes out empty
set box [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
save_image -area $area -width $::env(WIDTH) $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
exit
