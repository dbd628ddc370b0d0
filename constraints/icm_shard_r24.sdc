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
foreach macro {fakeram_256x128 fakeregfile_64x64} {
    # the memories have a typical view only
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads of the spine
# The partition's timing views are written with SDC_FOR_VIEWS set, because a driving cell on the
# clock port would count into every arc of the views.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# pin budgets
# Each pin group's budget is the spine's delay outside it, measured flat on the release 1.1 layout at
# 1.0 ns, with room for a new top layout. The derivation is in the plan, under Speed grade. The ring
# ports keep 65% of their period, and in shift mode every port gets 65% of the 10 ns period.
set request_in 350
set tick_in 500
set ready_in 300
set req_ready_out 800
set rsp_valid_out 700
set data_out 450
set scan_both 650
set ring_outside [expr {round(0.65 * $ring_period)}]
if {$mode eq "shift"} {
    foreach budget {request_in tick_in ready_in req_ready_out rsp_valid_out data_out scan_both} {
        set $budget [expr {round(0.65 * $core_period)}]
    }
}
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
proc budget {way edge max ports} {
    set_${way}_delay {*}$edge -max $max $ports
    set_${way}_delay {*}$edge -min 0 $ports
}

# request, response and expiry ports
budget input $core_edge $request_in [get_ports {req_valid req_src[*] req_data[*]}]
budget input $core_edge $tick_in [get_ports {tick[*]}]
budget input $core_edge $ready_in [get_ports {rsp_ready exp_ready exp_ack}]
budget output $core_edge $req_ready_out [get_ports req_ready]
budget output $core_edge $rsp_valid_out [get_ports rsp_valid]
budget output $core_edge $data_out [get_ports {rsp_dst[*] rsp_data[*] exp_valid exp_data[*]}]

# scan chains 0 to 4 shift on clk, chain 5 on ring_clk
budget input $core_edge $scan_both [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
budget output $core_edge $scan_both [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# ring ports
budget input $ring_edge $ring_outside [get_ports {ring_in[*] scan_in[5]}]
budget output $ring_edge $ring_outside [get_ports {ring_out[*] scan_out[5]}]

# scan enable
# The tester changes scan_en at the shift rate, between the last shift and the capture edge and back,
# so it is an input of both clocks at the 10 ns shift period with 65% of it outside, in the flow as
# in shift mode. The bound below replaces the 1,000 ps bound between clk and ring_clk on its paths,
# which is for functional data crossing between the clocks. Its hold check against each clock stays.
set shift_period 10000
set scan_enable_outside 6500
if {$mode ne "func"} {
    set_input_delay {*}$core_edge -max $scan_enable_outside [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_input_delay {*}$ring_edge -max $scan_enable_outside -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
    # scan_en is a shift-rate input: its setup to every register is one shift period from the tester
    set_max_delay $shift_period -from [get_ports scan_en]
} else {
    budget input $core_edge $request_in [get_ports scan_en]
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

# reset pins
# rst_n and ring_rst_n come from the top's synchronizers but are synchronized here again, each in
# its own domain, so they only assert reset synchronizers. Bound each by one period of its own clock
# and take away the hold check. A synchronized reset asserts at once and is taken by the core logic at
# the next edge. The register crossing, its station and its registers take it only as data of a
# synchronizer of their own, so their loads are timed from that synchronizer's output and all change
# at one edge. The crossing takes the other domain's reset only as data of its synchronizers, which
# the bounds between the clocks above cover.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
