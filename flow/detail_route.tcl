set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

load_stage 9_global_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(RESULTS_DIR)/10_route_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/10_route_antenna.rpt

save_stage 10_route
