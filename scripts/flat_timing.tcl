set report_file $::env(FLAT_REPORT)
set clock_name $::env(FLAT_CLOCK)
file mkdir [file dirname $report_file]

# cells and macros of one corner
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# both levels as one netlist
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Each SPEF is read with its own divider, and the partition's once under each instance. They are
# read again after the SDC, because a load set after the parasitics is timed wrongly until then.
proc read_parasitics {} {
    set files [list {} $::env(FLAT_TOP_SPEF)]
    foreach instance $::env(FLAT_INSTANCES) {
        lappend files $instance $::env(FLAT_PARTITION_SPEF)
    }
    foreach {instance file} $files {
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
        sta::set_hierarchy_separator $divider
        if {$instance eq ""} {
            read_spef $file
        } else {
            read_spef -path $instance $file
        }
        sta::set_hierarchy_separator /
    }
}
read_parasitics

# constraints of the sign-off mode, with the clocks through their trees
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's SDC sees no memory, so the 10% derate that the partition's SDC puts on their
# typical-only views is repeated here.
foreach macro $::env(FLAT_TYPICAL_ONLY) {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
read_parasitics

set out [open $report_file w]
puts $out "mode $::env(FLAT_MODE)"
puts $out "corner $::env(FLAT_CORNER)"

# parasitics coverage
# A driver whose net has no load, such as an unused adder output, is never routed and has none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found [0-9]+ unannotated} $line]} {
        set listing 1
    } elseif {[regexp {^Found} $line]} {
        set listing 0
    } elseif {$listing && [llength $line] == 1} {
        set driver [get_pins $line]
        set net [get_nets -of_objects $driver]
        set others [llength [get_ports -quiet -of_objects $net]]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_full_name $pin] ne [get_full_name $driver]} {
                incr others
            }
        }
        if {$others} {
            incr unannotated
            puts "no parasitics: $line"
        }
    }
}
puts $out "unannotated_drivers $unannotated"

# slack in ps
foreach {side label} {max setup min hold} {
    puts $out "${label}_wns_ps [format %.1f [expr {1e12 * [sta::time_ui_sta [worst_slack -$side]]}]]"
    puts $out "${label}_tns_ps [format %.1f [expr {1e12 * [sta::time_ui_sta [total_negative_slack -$side]]}]]"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > [file rootname $report_file]_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > [file rootname $report_file]_hold.rpt

# Clock insertion of every rising-edge flop and macro clock pin, as the late arrival with derates.
# Clock gates pass the clock on and are no sinks.
set rise_at [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]
set sinks [open [file rootname $report_file]_sinks.txt w]
set latest {}
set earliest {}
set count 0
set unread 0
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set passes_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set passes_clock 1
        }
    }
    if {$passes_clock} {
        continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r \\s*(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        incr unread
        puts $sinks "[get_full_name $pin] unread"
        continue
    }
    set late [expr {$late - $rise_at}]
    puts $sinks "[get_full_name $pin] $late"
    incr count
    if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late [get_full_name $pin]]
    }
}
close $sinks
puts $out "clock_sinks $count"
puts $out "clock_pins_unread $unread"
if {$count} {
    set scale [expr {1e12 * [sta::time_ui_sta 1.0]}]
    puts $out "insertion_max_ps [format %.1f [expr {$scale * [lindex $latest 0]}]] [lindex $latest 1]"
    puts $out "insertion_min_ps [format %.1f [expr {$scale * [lindex $earliest 0]}]] [lindex $earliest 1]"
}
close $out
