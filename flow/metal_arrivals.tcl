set corners {slow}
source [file join [file dirname [info script]] load.tcl]

read_def $::env(METAL_DEF)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_clock_wire_rc
read_spef -corner slow $::env(METAL_SPEF)

# worst path through the driver of each net that the change reads, for the spare binding
set report $::env(METAL_ARRIVALS)
file delete -force $report
set pins [open $::env(METAL_DRIVERS)]
foreach name [split [string trim [read $pins]] "\n"] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name in the start layout"
  }
  set out [open $report a]
  puts $out "driver $name"
  close $out
  report_checks -through $pin -path_delay max -corner slow -format full -digits 1 >> $report
}
close $pins
