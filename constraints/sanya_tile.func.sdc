# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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
# The timing views are written without drivers, because write_timing_model would add the
# clock port's driving cell to every arc of the view.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# MODE
# Functional mode holds the scan muxes and the clock-gate test enables off. test_mode
# drives nothing inside the tile, so it takes no case analysis here.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# STEERED LANES AND TAKES
# The D1 registers of the top launch the lanes, which use 320 ps outside the tile.
set_input_delay {*}$core -max 320 [get_ports {lane_* take_*}]
set_input_delay {*}$core -min 0 [get_ports {lane_* take_*}]

# SPINE TAG BUSES
set_input_delay {*}$core -max 320 [get_ports spine_*]
set_input_delay {*}$core -min 0 [get_ports spine_*]

# ISSUE PAYLOAD AND RESULT TAG
# The tile keeps 150 ps from the register clock to the pin, so 1111 - 33 - 150 = 928 ps
# lie outside.
set_output_delay {*}$core -max 928 [get_ports {issue_* result_*}]
set_output_delay {*}$core -min 0 [get_ports {issue_* result_*}]

# RING
set_input_delay {*}$ring -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_* ring_enable}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_* ring_enable}]

# RESETS
# Both resets arrive synchronized from the west end of the top and get half their period
# outside.
set_input_delay {*}$core -max 555.5 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 2500 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# SCAN
set_input_delay {*}$core -max 555.5 [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[0]}]
set_output_delay {*}$core -max 555.5 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# CLOCK CROSSINGS
# The core and ring clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a shadow register that the request and acknowledge handshake holds
# stable, so each is bounded to one core period instead of being cut.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
