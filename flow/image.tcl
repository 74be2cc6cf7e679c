# Layout picture of a stage (openroad -gui, offscreen)
read_db $::env(AGR_IMAGE_DB)
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 1600 $::env(AGR_IMAGE_FILE)
exit
