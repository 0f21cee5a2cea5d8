# MODE selects func or shift. Left unset, the layout flow gets the functional clocks with scan_en and
# scan_mode free, so that placement and repair also see the shift and reset bypass paths.
set mode layout
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    set mode $::env(MODE)
}
if {$mode ni {func shift layout}} {
    error "MODE is $mode, where func or shift is expected"
}

# clk_core
set core_period 7.5
if {$mode eq "shift"} {
    set core_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_reg
set reg_period 20.0
if {$mode eq "shift"} {
    set reg_period 40.0
}
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "func"} {
    # functional operation holds scan_mode low
    set_case_analysis 0 [get_ports scan_mode]
    # functional operation holds scan_en low
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift holds scan_mode high, so the reset pins drive the clears directly
    set_case_analysis 1 [get_ports scan_mode]
    # shift holds scan_en high, so every flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
}

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# sample stream
set sample_ports [get_ports s_axis_*]
set_input_delay {*}$core_clock -max 3.3 $sample_ports
set_input_delay {*}$core_clock -min 0.0 $sample_ports

# triggers
set trigger_ports [get_ports trig_*]
set_output_delay {*}$core_clock -max 3.75 $trigger_ports
set_output_delay {*}$core_clock -min 0.0 $trigger_ports

# position stream
set position_ports [get_ports m_axis_*]
set_output_delay {*}$core_clock -max 4.5 $position_ports
set_output_delay {*}$core_clock -min 0.0 $position_ports

# register port
set request_ports [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -max 10.0 $request_ports
set_input_delay {*}$reg_clock -min 0.0 $request_ports
set response_ports [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -max 10.0 $response_ports
set_output_delay {*}$reg_clock -min 0.0 $response_ports

# scan ports
# Scan pins get 4 ns each way, a tenth of the shift period, which a functional cycle also leaves room for. Chain 7
# runs on clk_reg and the others on clk_core.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 4.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_clock -max 4.0 [get_ports scan_in[7]]
set_input_delay {*}$reg_clock -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$reg_clock -max 4.0 [get_ports scan_out[7]]
set_output_delay {*}$reg_clock -min 0.0 [get_ports scan_out[7]]
# scan_en and scan_mode are timed against clk_core alone. Their paths into clk_reg flops fall under the
# crossing bounds below.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max 4.0 $test_controls
set_input_delay {*}$core_clock -min 0.0 $test_controls

# resets
# Both reset pins are asserted asynchronously and released through a synchronizer in their own domain. A second
# synchronizer of rst_core_n in clk_reg's domain clears the flag that stops the register port taking transfers, and
# the flag reaches the port's request, read and acknowledge registers through logic. These registers may each see
# the fall or miss it at one edge, and every combination is an outcome that a core reset allows, so the bound of one
# clk_core period only sets how long after the fall an edge can still take a transfer. No clock gate takes the flag.
# The paths to the clear pins get that bound and no hold check. Timing stops at the clear pins, so the paths on
# through the clears to the handshake are traced with the clears' arcs against the same bound (make reset-take).
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_clock 0.0 [get_ports rst_reg_n]
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings
# Requests, acknowledges and held data cross between the asynchronous clocks through two-flop synchronizers.
# Each crossing is bounded by one clk_core period and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# filter update
# The filter's position and velocity registers are reported as their own group at every corner.
group_path -name filter_update -to [get_cells {u_filter.position[*]* u_filter.velocity[*]*}]
