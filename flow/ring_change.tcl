source [file join [file dirname [info script]] eco_change.tcl]

# sign-off modes
# The stage above times the flow's constraints, with scan_en free. Sign-off holds scan_en in each
# mode, so the same extraction is timed again in func and shift.
set figures [open $::env(RESULTS_DIR)/final_modes.rpt w]
set report $::env(RESULTS_DIR)/final_modes_timing.rpt
close [open $report w]
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  foreach corner $corners {
    foreach side {max min} check {setup hold} {
      set slack [format %.1f [worst_slack -$side -corner $corner]]
      puts $figures "${mode}_${check}_wns_${corner}_ps $slack"
      puts "final $mode: ${check}_wns_${corner}_ps $slack"
    }
    report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 >> $report
  }
}
close $figures
unset ::env(SIGNOFF_MODE)
