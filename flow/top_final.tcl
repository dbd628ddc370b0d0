set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
load_stage 8_route
set block [ord::get_db_block]

# fill every row
set fillers {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# figures of the routed top
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL $name]} {
    incr slvt
  }
}

# slack on the router's wires at both corners
estimate_parasitics -global_routing
set report [open $::env(RESULTS_DIR)/6_final.rpt w]
foreach {key value} [list \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    setup_wns_ns [format %.3f [expr {[worst_slack -max] / 1000.0}]] \
    setup_tns_ns [format %.3f [expr {[total_negative_slack -max] / 1000.0}]] \
    hold_wns_ns [format %.3f [expr {[worst_slack -min] / 1000.0}]] \
    hold_tns_ns [format %.3f [expr {[total_negative_slack -min] / 1000.0}]]] {
  puts $report "$key $value"
  puts "final: $key $value"
}
close $report

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
