source [file join [file dirname [info script]] load.tcl]

load_stage 5_scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# SLVT is held back for setup repair, where its share is counted below
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# figures as placed: standard cells without taps, fill and decaps
set cells 0
set cell_area 0.0
set slvt 0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share [expr {double($slvt) / $cells}]

set report [open $::env(RESULTS_DIR)/6_place.rpt w]
foreach {key value} [list \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f $utilization] \
    slvt_pct [format %.1f [expr {100 * $slvt_share}]] \
    setup_wns_ns [format %.3f [expr {[worst_slack -max] / 1000.0}]] \
    setup_tns_ns [format %.3f [expr {[total_negative_slack -max] / 1000.0}]]] {
  puts $report "$key $value"
  puts "placement: $key $value"
}
close $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $::env(RESULTS_DIR)/6_place_setup.rpt

# worst endpoints by kind of path
set kinds $::env(RESULTS_DIR)/6_place_endpoints.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -format end -digits 1 > $kinds
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -format end -digits 1 >> $kinds
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -format end -digits 1 >> $kinds

if {$slvt_share > $::env(SLVT_SHARE_MAX)} {
  error "SLVT share [format %.1f [expr {100 * $slvt_share}]]% is above the limit"
}

save_stage 6_place
