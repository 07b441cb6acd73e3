# Picture of the routed layout, supplies hidden
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set image $::env(REPORTS_DIR)/$::env(STAGE)_route.png
gui::show "gui::fit; gui::set_display_controls {Nets/Power} visible false; gui::set_display_controls {Nets/Ground} visible false; gui::set_display_controls {Instances/Physical/*} visible false; save_image -resolution 2.0 $image" false
puts "image $image"
