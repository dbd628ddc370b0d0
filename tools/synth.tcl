# arguments: top, output folder, then -blackbox, -vt, -effort and -sdc among the sources
set top [lindex $argv 0]
set out [lindex $argv 1]
set boxes {}
set flavours {RVT LVT}
set effort medium
set sdc constraints/$top.sdc
set files {}
for {set i 2} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -blackbox { lappend boxes [lindex $argv [incr i]] }
        -vt { set flavours [lindex $argv [incr i]] }
        -effort { set effort [lindex $argv [incr i]] }
        -sdc { set sdc [lindex $argv [incr i]] }
        default { lappend files $word }
    }
}
file mkdir $out

# slow corner cells, then the macros, whose files are in ns and pF
set platform $::env(FLOW_HOME)/platforms/asap7
set cells {}
foreach vt $flavours {
    foreach part {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                  OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend cells $platform/lib/NLDM/asap7sc7p5t_[format $part $vt]
    }
}
read_liberty {*}$cells
if {$top eq "icm_shard"} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}

# Plain rising flops only, so that the layout's scan swap finds a twin for each (DFFHQN to SDFH).
# DFFHQx4 has no scan twin, and the platform bars the small xp cells and the scan and gate cells.
# The instantiated ICGx1 clock gates stay as placed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DHL* DLL*}
set_thread_count 4

# registers pair by name with the RTL for the equivalence checks
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$files

# the functional clocks with scan_en free, whatever mode the caller's environment names
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the depth of the clock tree must
# not count at the ports as it would by default: the clocks arrive at the registers as ideal.
set_clock_latency 0 [all_clocks]

# a late derate 5% over sign-off's, as room for what placement and routing lose
set_timing_derate -late -cell_delay 1.10

synthesize -effort $effort -stages $out/stages
write_netlist $out/$top.v

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/limits.txt
report_self_check > $out/self_check.txt
report_memories > $out/memories.txt
