set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

load_stage 8_repair
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# A route that overflows stops here: congestion is mended in the placement, not in the router.
global_route -congestion_report_file $::env(RESULTS_DIR)/9_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
check_placement

# ASAP7's technology LEF carries no antenna rules, so this finds nothing there.
set antenna_violations [check_antennas -report_file $::env(RESULTS_DIR)/9_global_route_antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin 20
  check_antennas
}

estimate_parasitics -global_routing
report_figures 9_global_route
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(RESULTS_DIR)/9_global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(RESULTS_DIR)/9_global_route_hold.rpt

save_stage 9_global_route
