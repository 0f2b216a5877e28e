source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)
set stage $::env(PICTURE_STAGE)

read_layout_views
read_def $results/$stage.def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The offscreen window is tiny, so the die is named as the area to draw.
set die [ord::get_die_area]
save_image -resolution 2.0 -area $die $results/$stage.png
exit
