# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# SIGNOFF_MODE names the sign-off mode (func or shift). Without it the file serves synthesis and the
# flow with the functional clocks and scan_en free, timed at the shift rate as in shift mode, so that
# shift paths through the clock gates get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
set core_period 1000
set ring_period 4000
if {$mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# scan enable held only in functional mode
# In shift mode it is free, so that its change between shift and capture is timed.
if {$mode eq "func"} {
    # the scan multiplexers and clock gate test inputs are idle in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers, and keep the share of the
# period that they have at 900 MHz. Ready signals take the tightest budget of their direction. In
# shift mode every port gets 40% of the 10 ns period.
set insert_in 360
set other_in 500
set response_out 450
set expiry_out 405
set ring_both 1600
if {$mode eq "shift"} {
    set insert_in 4000
    set other_in 4000
    set response_out 4000
    set expiry_out 4000
    set ring_both 4000
}
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
proc budget {way edge max ports} {
    set_${way}_delay {*}$edge -max $max $ports
    set_${way}_delay {*}$edge -min 0 $ports
}

# request ports
budget input $core_edge $insert_in [get_ports {req_ins_valid req_ins_data[*]}]
budget input $core_edge $other_in [get_ports {req_cmp_valid req_cmp_data[*] req_evt_valid req_evt_data[*]}]
budget output $core_edge $response_out [get_ports {req_ins_ready req_cmp_ready req_evt_ready}]

# response ports
budget output $core_edge $response_out [get_ports {rsp_ins_valid rsp_ins_data[*] rsp_cmp_valid rsp_cmp_data[*] rsp_evt_valid rsp_evt_data[*]}]
budget input $core_edge $other_in [get_ports {rsp_ins_ready rsp_cmp_ready rsp_evt_ready}]

# expiry port
budget output $core_edge $expiry_out [get_ports {exp_valid exp_data[*]}]
budget input $core_edge $other_in [get_ports exp_ready]

# ring ports
budget input $ring_edge $ring_both [get_ports {ring_in[*]}]
budget output $ring_edge $ring_both [get_ports {ring_out[*]}]

# scan ports, on ring_clk for bit 6 * s + 5 of each shard and bit 28 of the top
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 29} {incr bit} {
    if {$bit in {5 11 17 23 28}} {
        lappend ring_scan_in {*}[get_ports scan_in\[$bit\]]
        lappend ring_scan_out {*}[get_ports scan_out\[$bit\]]
    } else {
        lappend core_scan_in {*}[get_ports scan_in\[$bit\]]
        lappend core_scan_out {*}[get_ports scan_out\[$bit\]]
    }
}
budget input $core_edge $other_in $core_scan_in
budget output $core_edge $response_out $core_scan_out
budget input $ring_edge $ring_both $ring_scan_in
budget output $ring_edge $ring_both $ring_scan_out

# scan enable
# The tester changes scan_en at the shift rate, between the last shift and the capture edge and back,
# so it is an input of both clocks at the 10 ns shift period with 40% of it outside, in the flow as
# in shift mode. The bound below replaces the 1,000 ps bound between clk and ring_clk on its paths,
# which is for functional data crossing between the clocks. Its hold check against each clock stays.
set shift_period 10000
set scan_enable_outside 4000
if {$mode ne "func"} {
    set_input_delay {*}$core_edge -max $scan_enable_outside [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_input_delay {*}$ring_edge -max $scan_enable_outside -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
    # scan_en is a shift-rate input: its setup to every register is one shift period from the tester
    set_max_delay $shift_period -from [get_ports scan_en]
} else {
    budget input $core_edge $other_in [get_ports scan_en]
}

# crossings between clk and ring_clk
# The clocks are asynchronous. Each crossing is a request or acknowledge through a two-flop
# synchronizer with its data held stable until the other side has taken it, so the data only has
# to settle within the synchronizer's delay. Every crossing path is bounded by one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, and the bounds above keep the setup side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# reset ports
# rst_n and ring_rst_n are asynchronous. They only assert reset synchronizers, whose release is
# retimed, so bound each by one period of its own clock and take away the hold check. A synchronized
# reset asserts at once and is taken by the core logic at the next edge. A register crossing, its
# station, its registers and the tick generator take it only as data of a synchronizer of their own,
# so their loads are timed from that synchronizer's output and all change at one edge. A crossing
# takes the other domain's reset only as data of its synchronizers, which the bounds between the
# clocks above cover.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
