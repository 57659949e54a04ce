# ==========================================================================
# layout_png.tcl: picture of a placed or routed database
# ==========================================================================
#
# QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/layout_png.tcl,
# with LAYOUT_DB and LAYOUT_PNG set

read_db $::env(LAYOUT_DB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# About 1,400 pixels across the long side
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 1400.0}] $::env(LAYOUT_PNG)
exit
