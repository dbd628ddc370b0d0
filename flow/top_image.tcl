foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set stage final
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_def $::env(RESULTS_DIR)/$stage.def

# cells, partitions, clock and signal wires, with the mesh above M6 left out
save_image -resolution 0.6 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/$stage.png
