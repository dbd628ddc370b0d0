set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

load_stage $::env(ECO_SOURCE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef
}
read_sdc $::env(SDC_FILE)
report_figures 11_eco_before

# repair on extracted wires
# Cells that stand keep their places; only new and resized cells are legalized.
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

# Hold repair pads every end near its margin, some 800 buffers a call on this partition, so each
# repair runs only where an end fails.
global_route -start_incremental
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(RESULTS_DIR)/11_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/11_eco_antenna.rpt
report_figures 11_eco

save_stage 11_eco
