# ==========================================================================
# layout_png_view.tcl: display settings and image of layout_png.tcl
# ==========================================================================

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# About 800 pixels across the long side
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 800.0}] $::env(LAYOUT_PNG)
gui::hide
