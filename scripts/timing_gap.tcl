# Endpoints below a slack limit with their start points and logic depth, for a run record's classes.
# Either the flat design of both levels (FLAT_* as for flat_timing.tcl) or one routed level at the
# slow corner (RESULTS_DIR, its final database and SPEF, and the SDC in SDC_FILE).
set endpoint_file $::env(GAP_ENDPOINTS)
set slack_limit_ps $::env(GAP_SLACK_MAX)

if {[info exists ::env(FLAT_NETLISTS)]} {
    source [file join [file dirname [info script]] flat_timing.tcl]
} else {
    set corners slow
    set clock_tree_built 1
    source flow/load.tcl
    load_stage final
    read_spef $::env(RESULTS_DIR)/final.spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

set scale 1e12
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_limit_ps -sort_by_slack]
set out [open $endpoint_file w]
puts $out "slack_ps depth start end"
foreach path $paths {
    set depth 0
    foreach point [$path points] {
        set pin [$point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    set start [get_full_name [[$path startpoint] pin]]
    set end [get_full_name [$path endpoint]]
    puts $out "[format %.1f [expr {$scale * [$path slack]}]] $depth $start $end"
}
close $out

# Outside delay at each signal pin of one partition instance, flat: for an input the arrival at the
# pin, for an output the time from the pin to the next edge less its slack, each from the mean clock
# arrival at that instance's registers. These are the spine's delays that the partition's pin budgets
# must cover.
if {[info exists ::env(GAP_PINS)]} {
    set instance $::env(GAP_INSTANCE)
    set period [get_property [get_clocks $clock_name] period]
    set sum 0.0
    set count 0
    set sink_file [open [file rootname $report_file]_sinks.txt]
    while {[gets $sink_file line] >= 0} {
        if {[string match $instance/* [lindex $line 0]] && [lindex $line 1] ne "unread"} {
            set sum [expr {$sum + [lindex $line 1]}]
            incr count
        }
    }
    close $sink_file
    set mean [expr {$sum / $count}]
    set out [open $::env(GAP_PINS) w]
    puts $out "# mean clock arrival at $instance registers: [format %.1f $mean] ps"
    puts $out "pin direction outside_ps slack_ps"
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {(clk|rst_n)$} $name]} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay max -through $pin] 0]
        if {$path eq "" || [$path is_unconstrained]} {
            continue
        }
        # The pin itself is hierarchical and no point of the path, so an input's arrival is taken at
        # the first cell pin inside the instance and an output's at the last.
        set arrival ""
        foreach point [$path points] {
            set inside [string match $instance/* [get_full_name [$point pin]]]
            if {$direction eq "input" && $inside && $arrival eq ""} {
                set arrival [expr {$scale * [$point arrival]}]
            } elseif {$direction eq "output" && $inside} {
                set arrival [expr {$scale * [$point arrival]}]
            }
        }
        if {$arrival eq ""} {
            continue
        }
        set slack [expr {$scale * [$path slack]}]
        if {$direction eq "input"} {
            set outside [expr {$arrival - $mean}]
        } else {
            set outside [expr {$period + $mean - $arrival - $slack}]
        }
        puts $out "$name $direction [format %.1f $outside] [format %.1f $slack]"
    }
    close $out
}

# worst slack of each class of paths named in GAP_CLASSES (a Tcl file) under GAP_CLASS_LIST
if {[info exists ::env(GAP_CLASSES)]} {
    source $::env(GAP_CLASSES)
    set out [open $::env(GAP_CLASS_REPORT) w]
    puts $out "class worst_slack_ps failing_endpoints start end"
    foreach class [set $::env(GAP_CLASS_LIST)] {
        lassign $class label from to
        set options {}
        foreach {side pattern} [list from $from to $to] {
            if {$pattern eq "ports"} {
                lappend options -$side [expr {$side eq "from" ? [all_inputs] : [all_outputs]}]
            } elseif {$pattern ne "-"} {
                lappend options -$side [get_cells $pattern]
            }
        }
        set paths [find_timing_paths -path_delay max {*}$options -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        set worst [lindex [find_timing_paths -path_delay max {*}$options] 0]
        if {$worst eq ""} {
            puts $out "$label none"
            continue
        }
        puts $out "$label [format %.1f [expr {$scale * [$worst slack]}]] [llength $paths]\
            [get_full_name [[$worst startpoint] pin]] [get_full_name [$worst endpoint]]"
    }
    close $out
}
