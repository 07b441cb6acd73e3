# Picture of the placed layout
read_db $::env(RESULTS_DIR)/3_place.odb
set image $::env(REPORTS_DIR)/3_place.png
gui::show "gui::fit; gui::set_display_controls {Nets/*} visible false; save_image -resolution 2.0 $image" false
puts "image $image"
