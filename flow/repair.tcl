set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

load_stage 7_cts
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# The port budgets count from the mean clock arrival at the registers, so the constraints are read
# again now that the tree and its estimated wires exist.
read_sdc $::env(SDC_FILE)

# port buffers
# Every input that does not already drive a single buffer gets one of its own at its pin, so that
# the top sees one known load on each partition pin.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$master getName]]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
    -buffer_name port_buffer -net_name [$bterm getName]_buffered]
  # Repair would take out the buffers on the reset inputs, whose paths have no hold check.
  set_dont_touch $buffer
  puts "port buffer: [$bterm getName]"
}

# repair at both corners
# Hold into the memories needs 50 ps at every corner, from their typical view, which the fast corner
# must meet as well as the slow one.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement
estimate_parasitics -placement

report_figures 8_repair
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(RESULTS_DIR)/8_repair_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(RESULTS_DIR)/8_repair_hold.rpt

save_stage 8_repair
