# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# SIGNOFF_MODE names the sign-off mode (func or shift). Without it the file serves synthesis and the
# flow with the functional clocks and scan_en left free, so that shift paths through the clock gates
# get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
set core_period 1111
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

# scan enable held only in the sign-off modes
if {$mode eq "func"} {
    # the scan multiplexers and clock gate test inputs are idle in functional mode
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # every scan flop takes its scan input and every clock gate is held open in shift mode
    set_case_analysis 1 [get_ports scan_en]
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
# The partition keeps 35% of each period between a pin and its first or last register, and the
# spine at the top gets the other 65%. Every port delay is therefore 0.65 of its clock's period,
# which is 722 ps for clk (0.65 * 1111), 2600 ps for ring_clk (0.65 * 4000) and 6500 ps for both
# clocks in shift mode (0.65 * 10000), counted from the mean clock arrival at the registers.
set core_outside [expr {round(0.65 * $core_period)}]
set ring_outside [expr {round(0.65 * $ring_period)}]
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# request, response and expiry ports
set core_inputs [get_ports {scan_en req_valid req_src[*] req_data[*] rsp_ready exp_ready exp_ack tick[*]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_dst[*] rsp_data[*] exp_valid exp_data[*]}]

# scan chains 0 to 4 shift on clk, chain 5 on ring_clk
lappend core_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_edge -max $core_outside $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $core_outside $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# ring ports
set ring_inputs [get_ports {ring_in[*] scan_in[5]}]
set ring_outputs [get_ports {ring_out[*] scan_out[5]}]
set_input_delay {*}$ring_edge -max $ring_outside $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max $ring_outside $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# crossings between clk and ring_clk
# The clocks are asynchronous. Each crossing is a request or acknowledge through a two-flop
# synchronizer with its data held stable until the other side has taken it, so the data only has
# to settle within the synchronizer's delay. Every crossing path is bounded by one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, and the bounds above keep the setup side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# reset pins
# rst_n and ring_rst_n come from the top's synchronizers but are synchronized here again, into both
# domains, so they only assert reset synchronizers. Bound each by one period of its own clock and
# take away the hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
