# The top's cells and wires do not change with a metal-only change of the partition. The base's routed
# database is timed again with the changed partition's views, and the stage stops if that timing
# fails, since no cell of the top may change to mend it.
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_db $::env(METAL_START)/final.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}

# worst setup and hold in each sign-off mode
set report [open $::env(RESULTS_DIR)/metal.rpt w]
set failing {}
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $report [format "%s %s setup_ps %.1f hold_ps %.1f" $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      lappend failing "$mode $corner"
    }
  }
}
close $report
if {[llength $failing] > 0} {
  error "the top misses timing with the changed partition in: $failing"
}

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
