kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "dispatch_*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "issue_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "tag_in_*"
modes = ["func"]
input_ns = [0.0, 0.720]

[[timing.port]]
name = "tag_out_*"
modes = ["func"]
output_ns = [0.0, 0.720]
load_ff = 10.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[goal]]
figure = "bench_uops_per_cycle"
min = 6.0

[[goal]]
figure = "die_area_um2"
max = 130000
