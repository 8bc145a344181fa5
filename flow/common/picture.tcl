foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1200 $::env(FLOW_IMAGE)
