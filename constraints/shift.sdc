source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# scan_en is high while the chains shift, and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in scan test, so resets come from the ports
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports on clk
set core_inputs [get_ports {in_valid in_i[*] in_q[*] in_start in_end out_ready scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {in_ready out_valid out_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 10.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# ports on ring_clk
set ring_inputs [get_ports {ring_in ring_shift ring_update scan_in[8]}]
set ring_outputs [get_ports {ring_out scan_out[8]}]
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 10.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 10.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# asynchronous resets
set_input_delay {*}$core_arrival 0.0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0.0 [get_ports ring_rst_n]
# rst_n and ring_rst_n reach the flops directly in scan test but stay asynchronous
# to the tester clocks, so their paths are bounded by one core period and carry no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# No chain mixes the clocks, and the functional crossings pass two-flop synchronizers,
# so each crossing is bounded by one core period and carries no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
