foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

# cells, macros, pins and signal wires, without the supply grid
save_image -resolution 0.35 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/final.png
