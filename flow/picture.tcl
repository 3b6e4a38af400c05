foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The view needs the window, which is opened off screen for the one script below.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.25 $::env(PNG)
} false
