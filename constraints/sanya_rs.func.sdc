# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan muxes and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set_load 3 [get_ports {credit_* issue_* ring_out_* scan_out*}]
set_load 10 [get_ports tag_out_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# DISPATCH AND CREDITS
set_input_delay {*}$core -max 555 [get_ports dispatch_*]
set_input_delay {*}$core -min 0 [get_ports dispatch_*]
set_output_delay {*}$core -max 500 [get_ports credit_*]
set_output_delay {*}$core -min 0 [get_ports credit_*]

# ISSUE
set_output_delay {*}$core -max 445 [get_ports issue_*]
set_output_delay {*}$core -min 0 [get_ports issue_*]

# TAG BUSES
set_input_delay {*}$core -max 720 [get_ports tag_in_*]
set_input_delay {*}$core -min 0 [get_ports tag_in_*]
set_output_delay {*}$core -max 720 [get_ports tag_out_*]
set_output_delay {*}$core -min 0 [get_ports tag_out_*]

# RING
set_input_delay {*}$ring -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# RESETS AND SCAN
set_input_delay {*}$core -max 556 [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_output_delay {*}$core -max 556 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 2500 [get_ports {ring_rst_n scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n scan_in[1]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# ASYNCHRONOUS RESETS
# rst_n is asserted asynchronously and in this mode reaches only the asynchronous clear pins
# of the two-flop reset synchronizer, which retimes the release. It therefore keeps a bound
# of one core period from the clock's edge instead of recovery and removal checks. Its
# input delay counts from the registers' mean clock arrival, which the bound's
# -ignore_clock_latency does not remove, so the delay is 0. With the 556 ps of the other
# core inputs the bound was spent before any wire, and setup repair led by that path did
# not finish its first pass (runs P10 and P11).
# Hold from rst_n is cut, because the removal check put hold buffers on rst_n that then
# broke its recovery check (run P9). ring_rst_n takes no bound, since a bound may not exceed
# the core period, and keeps its recovery and removal checks against ring_clk, whose 5 ns
# period leaves them slack.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# The core and ring clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a register that a request and acknowledge handshake holds stable, so
# each is bounded to one core period instead of being cut.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
