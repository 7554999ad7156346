# Sanya-RS

Sanya-RS is the distributed micro-op scheduler of an x86-class server core. Rename dispatches up to six micro-ops per cycle into it. The top steers each one to one of eight issue-queue tiles, one per execution port, where it waits for its two register sources and its flags source and then issues oldest-first. The block is built in ASAP7 for 0.9 GHz at the slow corner as two levels: the tile `sanya_tile`, hardened once and placed eight times, and the top `sanya_rs` with the steering, the 256-entry ready scoreboard, the tag spine and the ring controller.

![Routed tile](runs/sanya_tile.png)

The design is **not signed off**. The tile is signed off on its own: its sign-off run gives SIGNOFF PASS (run T5, flow of commit 6955894, run again on the RTL of e1f6bec), with setup +9.7 ps at the slow corner, hold +7.6 ps at the fast corner, static drop 0.29% of VDD, DRC and LVS clean. The top has had two full passes; the second, run P9 (flow of commit fbcaa95), is its run of record: placed on a floorplan with a 110 um west block, clock tree, global routing, and a final database and GDS that hold the placement, the tree, the power grid and the eight tiles but no signal wires, since its route stage skipped global routing's extra rounds, left 47,022 overflow and stopped before detailed routing. Placed timing before the tree is 0.0 ps at the slow corner; after the tree and the route stage's repair the flow's estimates read -101.6 ps in that stage and -138.3 ps in the final stage (the reset input into its synchronizer), with hold at +8.3 ps, where the final stage's estimate leaves the clock wires out (see P10 in `runs/runs.rst`). Its sign-off run passes the structure, crossing, equivalence, gate-level simulation, placement, grid, macro and level checks, and leaves every check that needs wires open. The open items are listed in `signoff/pending`.

A third pass, trial P10 (flow of commit d115d95, on tile views from the tile's tree stage), found that P9's overflow came from global routing's skipped extra rounds: with up to 30 of them, global routes of P10's tree end with no overflow. The flow now allows them and goes on to detailed routing, which has not yet been run to its end on the top. P10 also bounds the asynchronous reset input instead of checking its recovery and removal, and fixes the reset synchronizers beside their pins. Its tree leaves setup at -225.6 ps and hold at -131.1 ps, and the route stage's setup repair did not converge. P10 also found why fresh sessions had read the top's tree more kindly than its own stages since P6: the constraints' reading estimated the wires under ideal clocks and left the clock wires out; the top's flow now counts them (`TOP_ESTIMATE_CLOCK_WIRES`). The tree, built with the platform's clock-wire resistance of about four times M6's, is the next work (`runs/runs.rst`, P10).

`runs/sanya_rs.png` shows M4, M6 and M7 of the top's GDS of run P6 (drawn by `make top-pictures`; P9's GDS, with the same floorplan, was not drawn): the west block with its grid at the left, the two rows of four tiles and the spine between them, without signal wires.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, virus | 6.0 micro-ops per cycle | 6.000 | bench `test=virus`, sign-off T5 |
| tile setup, SS | >= 0 ps | +9.7 ps | T5, sign-off |
| tile hold, FF | >= 0 ps | +7.6 ps | T5, sign-off |
| top setup, SS | >= 0 ps | 0.0 ps placed before the tree (after the repair ahead of it); -101.6 ps after the tree and the route stage's repair, -329.3 ps at global route, -138.3 ps in the final stage's estimate, which leaves the clock wires out (`rst_n` into the reset synchronizer, then tile 7 into the dispatch-cycle snoop at -89.3 ps); P10 after the tree -225.6 ps; not judged by sign-off, which finds no routed net | P9, P10, flow report |
| top hold, FF | >= 0 ps | +15.0 ps after the route stage's repair (3,171 hold buffers), -35.6 ps at global route, +8.3 ps in the final stage's estimate without the clock wires; P10 -131.1 ps after the tree | P9, P10, flow report |
| top global routing | no overflow | 47,022 (M2 21,972, M4 18,248, M6 5,484) without the extra rounds; 0 with them, in trial global routes of P10's tree (M2 48.6%, M4 36.8% used) | P9, global route; P10 trials |
| top detailed routing | no violations | not yet run to its end; a trial on P10's tree, after a global route without overflow, left 84,542 violations after its first iteration (75 minutes at 8 threads, 35.5 GB), three quarters on M2 and M3 | P10 trial |
| skew within a tile | <= 80 ps | 26.5 ps on `clk` | T5, sign-off `clock_skew_ns` and `make clock-skew LEVELS_DESIGN=sanya_tile` |
| skew across the hierarchy | <= 100 ps | not measured: the top's sign-off run has no parasitics without signal wires (`make clock-skew` fails on the missing SPEF) | P9 |
| static IR drop, 1.25 x virus power | <= 3% per rail, tile share 0.4% and top 2.0% at the virus power | tile alone 0.29% at the virus power, 0.36% VDD and 0.30% VSS at 1.25 times; top not analysed, since its power step needs extracted wires (P9) | T5, sign-off `ir` and `make ir-instances LEVELS_DESIGN=sanya_tile` |
| SLVT share | <= 28% of cells | 14.1% of all 254,562 placed cells (tile 14.6%, top 11.9%) | T5 and P6, `make slvt-share` |
| tile utilization, routed | 52% | 51.5% with taps | T5, sign-off `placement` and `make tile-utilization LEVELS_DESIGN=sanya_tile` |
| flat timing across the levels | setup and hold >= 0 in both modes | tile alone met; across the levels not run, since the top has no SPEF (`make flat-timing` fails on it) | T5, `make flat-timing LEVELS_DESIGN=sanya_tile`; P9 |
| tile cells | about 24,000 | 24,044 synthesized at 27 entries | T3 |
| top cells | 28,000 estimated | 40,881 synthesized (3,778 flip-flops), 49,962 placed after the tree | P5, P6 |
| virus power, one tile | | 10.62 mW at the typical corner | T5, sign-off `power` |
| scan chains | every chain shifts | tile 2,213 on `clk` and 37 on `ring_clk`; top with its tiles 21,437 on `clk` and 337 on `ring_clk`; all pass | T5 and P6 netlists, `make check-sim-tile`, `make check-sim-top` |
| reset, four-state | no control output unknown | tile and top pass | T5 and P6 netlists, `make check-sim-tile`, `make check-sim-top` |

The runs and the commits they were made from are listed in `runs/runs.rst`. The picture above shows M4 to M6 of the tile of run T5, drawn by `make pictures` (`scripts/layout_picture.py`).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the plan (`plan.rst`), the specification of ports and registers (`interface.rst`), the review table (`design_review.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | cycle-accurate model of the specification on both clocks |
| `tb/` | self-checking top-level bench, run in lockstep with the model |
| `constraints/` | SDC per level and mode, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `make` |
| `scripts/` | checks of our own and the bump generator |
| `signoff/` | sign-off configuration per level, locked limits and pending items |
| `runs/` | runs table, run records and layout pictures |
| `tests/cases/` | inputs that the checks must reject |

## Building

The flow needs the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout. `build/` holds every result and can be removed at any time.

| command | result |
|---|---|
| `make tile` | tile from RTL to GDS and its timing views |
| `make top-place`, `make top` | top through placement, or to its final database and GDS, on the tile's views; runs P6 and P9 stopped after global routing (`TOP_ROUTE_DETAILED = 0`), so their GDS has no signal wires; the flow now goes on to detailed routing, which has not yet been run to its end on the top |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then the checks of our own (the top's run leaves the checks that need wires open) |
| `make pictures`, `make top-pictures` | the layout pictures in `runs/` |
| `make ci` | the checks that run on every landing |
| `make check-sim-tile`, `make check-sim-top` | scan shift through every chain and the four-state reset check on the final netlists, with their bad-input cases |
| `make checks-levels`, `make checks-levels-fault` | flat timing, clock skew, SLVT share, tile utilization and IR per tile instance from the sign-off runs of both levels, and the same checks on bad inputs (`LEVELS_DESIGN=sanya_tile` for the tile alone) |

The test command, which `.ci/run` calls:

    make ci

It runs the bench, coverage and mutants at the top, the tile's bench, the tile through placement with its early sign-off, the floorplan and scan rules (and their check on a bad input), and the top's synthesis with its early sign-off. It ends with a line `ci: N passed, N failed`.

## Status

- Done: specification, model, RTL of both levels at full size, bench (eleven runs, 6.000 micro-ops per cycle), mutants (30 of 30 caught at the top) and coverage (100% of lines and branches) in CI, the tile from RTL to GDS with every sign-off check passing (T5), the tile's scan shift, four-state reset, flat timing, skew, SLVT, utilization and IR checks, top synthesis, the west-block floorplan, the bump pattern as the top's supply sources, and the top's first and second full passes (P6, P9): placement, clock tree, global routing, final database and GDS without signal wires, and sign-off runs in three parts (logic, layout and timing, power and IR).
- Passed at the top in P9: lock, design, size, structure, crossings, equivalence, RTL, gate-level simulation, placement, grid, macros and levels (against the tile's passing run). Passed on P6's netlists: the scan shift of both chains through the top and its tiles, the four-state reset check, and the SLVT share over both levels (14.1%).
- Open at the top: detailed routing (global routing is clear with its extra rounds, review row 19), and with it LVS, DRC, extraction and every timing check; setup and hold after the tree (P10: -225.6 ps and -131.1 ps, with a register clock spread of about 200 ps in a fresh session); skew across the hierarchy, flat timing and per-instance IR. Each is a row in `signoff/pending` with its figure.
- RTL freeze is not declared: review row 18 (the producer read into the steering) is still open, and the top's routed timing, which would show whether it needs an RTL change, does not exist yet. Row 19 no longer calls for one: its overflow came from the skipped global-routing rounds.
- The flow's placement stage stops on an unconnected supply. Unconstrained endpoints and constraints that match nothing are caught by the early sign-off run in `make ci`.
