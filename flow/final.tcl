set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

load_stage $::env(FINAL_SOURCE)

# fill
# Every gap in the rows is filled. Decap cells stay out, because cells added after routing can break
# spacing to wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final

# figures on extracted wires
# The extraction is read back for each corner on its own; annotated once, the fast corner's hold
# reads differently from sign-off's.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
read_sdc $::env(SDC_FILE)
report_figures final
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(RESULTS_DIR)/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(RESULTS_DIR)/final_hold.rpt
set report $::env(RESULTS_DIR)/final_clocks.rpt
report_clock_latency -corner slow -digits 1 > $report
report_clock_latency -corner fast -digits 1 >> $report
