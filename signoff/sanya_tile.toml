include = "signoff/sanya_tile.limits.toml"
design = "designs/sanya_tile.json"

[vars]
tile = "build/sanya_tile"

[files]
synth = "$tile/1_synth.v"
odb = "$tile/6_final.odb"
gds = "$tile/6_final.gds"

# METAL GAPS AT EVERY EDGE
# The kit's deck as the drc check runs it keeps an M1-M3 spacing marker only where no short
# edge touches it, and reads some windows of a large die; this deck of the project measures
# every gap under 18 nm on M1 to M3 over the whole GDS (signoff/rules/metal_gaps.drc).
[decks]
own = ["signoff/rules/metal_gaps.drc"]

[[mode]]
name = "func"
sdc = ["constraints/sanya_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanya_tile.shift.sdc"]

# PORT BUDGETS OF THE TILE
# The top's D1 and spine registers launch the lanes, takes and spine tags with 320 ps of
# wire outside the tile. The issue payload and the result tag leave 150 ps after the tile's
# clock pin, so 1,111 - 33 - 150 = 928 ps lie outside.
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "take_*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "spine_*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "issue_*"
modes = ["func"]
output_ns = [0.0, 0.928]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.928]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_enable"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_occupancy_copy.acknowledge", "u_ring_node.u_occupancy_copy.request", "u_ring_node.u_occupancy_copy.core_reset"]
reason = "handshake bits of the occupancy copy and its core-reset flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_occupancy_copy.hold"]
to = ["u_ring_node.occupancy_shadow"]
reason = "the shadow loads the hold register only while the synchronized acknowledge equals the request, and the core side changes the hold register only after it sees the request change"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or other test logic that test_mode selects; the port keeps the tile's scan interface equal to the top's"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow after synthesis"

[power]
workload = "test=virus,seed=1"
