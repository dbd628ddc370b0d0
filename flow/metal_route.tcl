foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# The scratch layout holds every net that keeps its wiring as a special net, so that the router can
# neither move nor cross it. The regular nets are the new ones and the branches of nets that gain
# pins.
read_def $::env(METAL_SCRATCH)
set block [ord::get_db_block]
set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend changed [$net getName]
  }
}
puts "metal route: [llength $changed] nets"

set_routing_layers -signal $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER)
global_route -allow_congestion
detailed_route -bottom_routing_layer $::env(METAL_BOTTOM_LAYER) -top_routing_layer $::env(METAL_TOP_LAYER) \
  -output_drc $::env(METAL_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(METAL_DIR)/route_antenna.rpt

write_def $::env(METAL_ROUTED)
