# Layout picture

# Draw the cells and signal wires without the power grid, which hides
# everything else at this size. PICTURE names the PNG. A session without
# the GUI draws it in an offscreen one.
if {![gui::enabled]} {
  gui::show "source [file normalize [info script]]" false
  return
}
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
# Take about 900 pixels over the height, but no coarser than 0.2 um a
# pixel, below which the cells of a large die are not drawn.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {min($height / 900.0, 0.2)}] $::env(PICTURE)
puts "picture: $::env(PICTURE)"
