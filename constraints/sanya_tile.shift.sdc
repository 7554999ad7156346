# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# MODE
# Shift mode selects the scan input of every flip-flop and opens every clock gate. test_mode
# drives nothing inside the tile, so it takes no case analysis here.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SCAN CHAINS
# Chain 0 shifts on clk and chain 1 on ring_clk, each with half the shift period outside.
set_input_delay {*}$core -max 5000 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# CORE PORTS
# The data inputs still reach the flip-flops' D pins, which the scan cell times in every
# state of its enable.
set_input_delay {*}$core -max 5000 [get_ports {lane_* take_* spine_* rst_n scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {lane_* take_* spine_* rst_n scan_en test_mode}]
set_output_delay {*}$core -max 5000 [get_ports {issue_* result_*}]
set_output_delay {*}$core -min 0 [get_ports {issue_* result_*}]

# RING PORTS
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_* ring_enable}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_* ring_enable}]

# CLOCK CROSSINGS
# The two shift clocks come from separate pins with no fixed phase, so the functional
# crossings keep their bound of one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
