include = ["signoff/sanya_rs.limits.toml", "signoff/sanya_rs.bumps.toml"]
design = "designs/sanya_rs.json"
# The top carries eight tiles in its layout, so its tools get three times the usual time.
patience = 3

[files]
synth = "build/sanya_rs/1_synth.v"
odb = "build/sanya_rs/6_final.odb"
gds = "build/sanya_rs/6_final.gds"

# METAL GAPS AT EVERY EDGE
# The kit's deck as the drc check runs it keeps an M1-M3 spacing marker only where no short
# edge touches it, and reads some windows of a large die; this deck of the project measures
# every gap under 18 nm on M1 to M3 over the whole GDS (signoff/rules/metal_gaps.drc).
[decks]
own = ["signoff/rules/metal_gaps.drc"]

[[mode]]
name = "func"
sdc = ["constraints/sanya_rs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanya_rs.shift.sdc"]

[[macro]]
name = "sanya_tile"
lef = "build/sanya_tile/views/sanya_tile.lef"
gds = "build/sanya_tile/6_final.gds"
lib = { slow = "build/sanya_tile/views/sanya_tile_SS.lib", typical = "build/sanya_tile/views/sanya_tile_TT.lib", fast = "build/sanya_tile/views/sanya_tile_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["gen_tile[*].u_tile.ring_enable", "u_controller.affinity_control", "u_controller.u_credit_copy.acknowledge", "u_controller.u_credit_copy.request", "u_controller.core_in_reset"]
reason = "single control bits, each into a two-flop synchronizer of the other clock: each tile's ring-domain enable into u_credit's enable synchronizer, the ring-written affinity control bit into clk, the credit copy's handshake bits, and the core-reset flag that the ring's status register and the credit copy's restart read (synthesis merges the copy's own flag into it)"

[[crossing]]
scheme = "qualified"
from = ["u_controller.u_credit_copy.hold"]
to = ["u_controller.credit_shadow"]
reason = "the credit shadow loads the hold register only while the synchronized acknowledge equals the request, and the core side changes the hold register only after it sees the request change"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer, whose output alone resets the core registers; the input has a one-period bound and no external delay against clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow after synthesis"

[power]
workload = "test=virus,seed=1"
