# Sanya-RS

Sanya-RS is the distributed micro-op scheduler of an x86-class server core. Rename dispatches up to six micro-ops per cycle into it. The top steers each one to one of eight issue-queue tiles, one per execution port, where it waits for its two register sources and its flags source and then issues oldest-first. The block is built in ASAP7 for 0.9 GHz at the slow corner as two levels: the tile `sanya_tile`, hardened once and placed eight times, and the top `sanya_rs` with the steering, the 256-entry ready scoreboard, the tag spine and the ring controller.

![Routed tile](runs/sanya_tile.png)

The design is **not signed off**. The tile is signed off on its own: its sign-off run gives SIGNOFF PASS (run T5, flow of commit 6955894, run again on the RTL of e1f6bec, and rebuilt as run T6 with the flow of bdc3a81, which gave the same figures), with setup +9.7 ps at the slow corner, hold +7.6 ps at the fast corner, static drop 0.29% of VDD, DRC and LVS clean.

The top's latest pass, run P11 (flow of commits bdc3a81 to 56320de, placed and routed on tile views written from the tile's tree stage), has a final database and a GDS with signal wires, but its detailed route is unfinished: the route stage stops after the router's first iteration, which took 75.5 minutes and left 87,012 violations, 92% of them in the west block, whose nets carry about three times the tile's placed wire per um2. Its sign-off run of every check but DRC (build/signoff/sanya_rs_p11) passes lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence, RTL, structure, placement, grid, power, corners, parasitics, sdc, constrained, exceptions, levels and goals. It leaves routing, LVS, IR, slack, clocks and electrical open, each on the unfinished route or on the timing that it shows (setup -288.2 ps at the slow corner, hold -23.1 ps at the fast one), and fails macros, since P11 was routed on the tile's tree-stage abstract, and crossings, whose core-reset entry was added after it and passes in a second run of that check. The command's DRC of P11's GDS, run on its own, finds 4,980 markers in the rules it judges, 4,807 of them in the west block's unfinished route. The open items and their figures are listed in `signoff/pending`, and `runs/runs.rst` records each run.

A fourth pass, P12 (in a separate work tree, on the tile's final views), tried a wider west block to give its wire more room. Two placements diverged (a lower density, and reserve stripes), and the third, with four sites of padding in a 160 um block, spread the cells only a quarter wider while their wire grew with the area, so the wire per um2 stayed where it was, and global routing had not cleared its overflow after 29 extra rounds (103 minutes), where P11's cleared in 8. The block's wire is the scoreboard's read distribution, seven tenths of it in the buffer trees that fan the table bits and column selects out to the 18 read ports (`runs/runs.rst`, P12). The flow keeps P11's floorplan, and takes from P12 the bounded setup repair ahead of global routing (-177.7 to -119.0 ps in about six minutes).

RTL freeze is declared at commit e1f6bec, the RTL of runs P5 to P11. The top's worst paths in P11's sign-off run lie on nets that nothing repairs after routing: the worst dispatch-cycle path spends 346 ps in one AO32 cell behind a 663 ps input slew on a 97-load net. They are taken to the layout. A later RTL change needs a reason from a report, a review row or a failing test.

`runs/sanya_rs.png` shows M4, M6 and M7 of P11's GDS (drawn by `make top-pictures`): the west block at the left, with the densest wiring, the two rows of four tiles and the spine between them.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, virus | 6.0 micro-ops per cycle | 6.000 | bench `test=virus`, sign-off T5 |
| tile setup, SS | >= 0 ps | +9.7 ps | T5, sign-off |
| tile hold, FF | >= 0 ps | +7.6 ps | T5, sign-off |
| top setup, SS | >= 0 ps | -288.2 ps at sign-off (dispatch_flags_tag[26] into the scoreboard's read registers, 1,935 endpoints); -265.8 ps on the global routes, -183.7 ps after the tree | P11, sign-off and flow reports |
| top hold, FF | >= 0 ps | -23.1 ps at sign-off (dispatch inputs into their D0 registers, 89 endpoints); +15.0 ps after the route stage's hold repair on the placement estimate | P11, sign-off and flow report |
| top global routing | no overflow | 0 after 8 extra rounds (M2 48.9%, M4 36.1% used) | P11, global route |
| top detailed routing | no violations | 87,012 after the router's first iteration (75.5 minutes at 8 threads, peak 33.3 GB), 92% of them in the west block; the sign-off routing check counts 60,983 markers and 16,589 shorts, and no open net | P11, detailed route and sign-off `routing` |
| skew within a tile | <= 80 ps | 26.5 ps on `clk` | T5, sign-off `clock_skew_ns` and `make clock-skew LEVELS_DESIGN=sanya_tile` |
| skew across the hierarchy | <= 100 ps | 142.9 ps at SS and 122.0 ps at FF on `clk`, set by the top's own registers (east spine bank latest); each tile 26.5 ps, all tiles' registers within 617.3 to 672.3 ps | P11, `make clock-skew` |
| static IR drop, 1.25 x virus power | <= 3% per rail, tile share 0.4% and top 2.0% at the virus power | tile alone 0.29% at the virus power; at 1.25 times, the eight tile instances 1.21% to 2.01% with their own drop and the top's cells 1.60% on VDD, 44.4% on VSS through the unfinished route's shorts | T5, P11, sign-off `ir` and `make ir-instances` |
| SLVT share | <= 28% of cells | 14.4% of all 260,558 placed cells (tile 14.6%, top 13.6%) | T6 and P11, `make slvt-share` |
| tile utilization, routed | 52% | 51.5% with taps | T5, sign-off `placement` and `make tile-utilization LEVELS_DESIGN=sanya_tile` |
| flat timing across the levels | setup and hold >= 0 in both modes | functional: setup -282.1 ps at SS, hold -20.6 ps at FF; shift: setup met, hold +7.1 ps at SS and -20.6 ps at FF; the tile alone meets both modes | P11 and T6, `make flat-timing` |
| tile cells | about 24,000 | 24,044 synthesized at 27 entries | T3 |
| top cells | 28,000 estimated | 40,881 synthesized (3,778 flip-flops), 55,958 placed and routed | P5, P11 |
| virus power | | one tile 10.62 mW, the whole block 131.5 mW at the typical corner | T5, P11, sign-off `power` |
| scan chains | every chain shifts | tile 2,213 on `clk` and 37 on `ring_clk`; top with its tiles 21,437 on `clk` and 337 on `ring_clk`; all pass | T6 and P11 netlists, `make check-sim-tile`, `make check-sim-top` |
| reset, four-state | no control output unknown | tile and top pass | T6 and P11 netlists, `make check-sim-tile`, `make check-sim-top` |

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
| `make top-place`, `make top-grt`, `make top-route`, `make top` | top through placement, through global routing (`5_1_grt.odb`), through detailed routing (`5_route.odb`), or to its final database and GDS, on the tile's views (`TOP_TILE_VIEWS` names another folder of views); the detailed route stops after the router's first iteration (`TOP_DRT_END_ITER`) |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then the checks of our own |
| `make pictures`, `make top-pictures` | the layout pictures in `runs/` |
| `make ci` | the checks that run on every landing |
| `make check-sim-tile`, `make check-sim-top` | scan shift through every chain and the four-state reset check on the final netlists, with their bad-input cases |
| `make checks-levels`, `make checks-levels-fault` | flat timing, clock skew, SLVT share, tile utilization and IR per tile instance from the sign-off runs of both levels, and the same checks on bad inputs (`LEVELS_DESIGN=sanya_tile` for the tile alone) |

The test command, which `.ci/run` calls:

    make ci

It runs the bench, coverage and mutants at the top, the tile's bench, the tile through placement with its early sign-off, the floorplan and scan rules (and their check on a bad input), and the top's synthesis with its early sign-off. The steps run side by side, at most three at a time, and a step that reads another's database or netlist starts after it. Their core counts in `flow/checks.mk` fill the 15 cores of the CI machine, so a smaller machine needs lower ones, for example `make ci CI_CORES_FUNCTION=4 CI_CORES_LAYOUT=1 CI_CORES_OTHER=1`. Each step's output is printed when the step ends. The run ends with a line `ci: N passed, N failed`, in which a step that could not start counts as failed.

## Status

- Done: specification, model, RTL of both levels at full size (frozen at e1f6bec), bench (eleven runs, 6.000 micro-ops per cycle), mutants (30 of 30 caught at the top) and coverage (100% of lines and branches) in CI, the tile from RTL to GDS with every sign-off check passing (T5, rebuilt as T6 with the same figures), top synthesis, the west-block floorplan, the bump pattern as the top's supply sources, and the top from RTL to GDS with signal wires (P11).
- Passed at the top in P11's sign-off run: lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence, RTL, structure, placement, grid, power, corners, parasitics, sdc, constrained, exceptions, levels and goals; crossings after the core reset's entry (a run of the timing and crossing checks on the same layout). Our own checks on P11's netlists: scan shift through both chains of the top and its tiles, the four-state reset check, each with its bad-input case, the SLVT share (14.4%) and the tile's utilization (51.5%).
- Open at the top: detailed routing to the end, and with it LVS, IR and DRC (4,980 judged markers in P11's GDS); setup (-288.2 ps) and hold (-23.1 ps) on the extracted wires; port skew and skew across the hierarchy (142.9 ps); slew on the routed wires. Each is a row in `signoff/pending` with its figure.
- Review row 18 (D1, from the scoreboard's read registers to the credit and take registers) is still open: -134.1 ps at SS on P11's sign-off netlist, and the take registers reach tile 7's lane pins with -211.7 ps.
- The flow's placement stage stops on an unconnected supply. Unconstrained endpoints and constraints that match nothing are caught by the early sign-off run in `make ci`.
