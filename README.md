# Sanya-RS

Sanya-RS is the distributed micro-op scheduler of an x86-class server core. Rename dispatches up to six micro-ops per cycle into it. The top steers each one to one of eight issue-queue tiles, one per execution port, where it waits for its two register sources and its flags source and then issues oldest-first. The block is built in ASAP7 for 0.9 GHz at the slow corner as two levels: the tile `sanya_tile`, hardened once and placed eight times, and the top `sanya_rs` with the steering, the 256-entry ready scoreboard, the tag spine and the ring controller.

![Routed tile](runs/sanya_tile.png)

The design is **not signed off**. The tile is signed off on its own: its sign-off run gives SIGNOFF PASS (run T5, flow of commit 6955894, run again on the RTL of e1f6bec, and rebuilt as run T6 with the flow of bdc3a81, which gave the same figures), with setup +9.7 ps at the slow corner, hold +7.6 ps at the fast corner, static drop 0.29% of VDD, DRC and LVS clean. The top's last pass that reached a final database and GDS is run P9 (flow of commit fbcaa95): placement, clock tree and global routing, with no signal wires in its GDS, since its route stage skipped global routing's extra rounds, left 47,022 overflow and stopped before detailed routing. Its sign-off run passes the structure, crossing, equivalence, gate-level simulation, placement, grid, macro and level checks, and leaves every check that needs wires open. The open items are listed in `signoff/pending`.

The third full pass, run P11 (flow of commits bdc3a81 to 96d8674, on tile views written from the tile's tree stage, as P10's were), has reached detailed routing; the router went on past the bound into a second iteration that could not end in the session, and the detailed stage, started again to stop after its first iteration, wrote its routed database near the end of this session; P11 has no final database, GDS or sign-off run yet. Its tree is built with the clock wires estimated on M4 and M5, where a trial global route had put them, instead of the platform's clock figure of 51.4 ohm/um: setup after the tree reads -183.7 ps and hold -84.5 ps (P10: -225.6 ps and -131.1 ps). The reset input `rst_n` lost its external delay under its one-period bound, which the mean-clock reference had used up. Setup repair ahead of routing did not finish its first pass in 25 minutes (the timer's full updates after each move), so the route stage now repairs hold only (1,497 buffers, to +15.0 ps). Global routing ended with no overflow after 8 extra rounds, with setup at -265.8 ps and hold at -10.7 ps on its routes; the first detailed-routing iteration took 75.5 minutes and left 87,012 violations, three quarters on M2 and M3 and 92% of the report's markers inside the west block, whose logic is the next thing to spread (`runs/runs.rst`, P11).

`runs/sanya_rs.png` shows M4, M6 and M7 of the top's GDS of run P6 (drawn by `make top-pictures`; P9's GDS, with the same floorplan, was not drawn): the west block with its grid at the left, the two rows of four tiles and the spine between them, without signal wires.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, virus | 6.0 micro-ops per cycle | 6.000 | bench `test=virus`, sign-off T5 |
| tile setup, SS | >= 0 ps | +9.7 ps | T5, sign-off |
| tile hold, FF | >= 0 ps | +7.6 ps | T5, sign-off |
| top setup, SS | >= 0 ps | P11: 0.0 ps placed before the tree (after the repair ahead of it), -183.7 ps after the tree, -265.8 ps on the global routes (dispatch inputs into the D0 snoop registers and the scoreboard, tile 7 into the D0 snoop); not yet extracted. P9: -138.3 ps in its final stage's estimate, which left the clock wires out | P11, P9, flow report |
| top hold, FF | >= 0 ps | P11: -84.5 ps after the tree, +15.0 ps after the route stage's hold repair (1,497 buffers), -10.7 ps on the global routes; not yet extracted | P11, flow report |
| top global routing | no overflow | 0 after 8 extra rounds (M2 48.9%, M4 36.1% used); P9, without the extra rounds, 47,022 | P11, P9, global route |
| top detailed routing | no violations | 87,012 after the first iteration (75.5 minutes at 8 threads, peak 33.3 GB; M2 eolKeepOut 27,075, M2 short 11,070), 92% of the report's markers inside the west block (x 25 to 100 um), whose cells carry up to 607 pins in a 5 um square; the stage, bounded to its first iteration, wrote its database, and the final stage was not reached | P11, detailed route |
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
| `make top-place`, `make top-grt`, `make top-route`, `make top` | top through placement, through global routing (`5_1_grt.odb`), through detailed routing (`5_route.odb`), or to its final database and GDS, on the tile's views (`TOP_TILE_VIEWS` names another folder of views); runs P6 and P9 stopped after global routing (`TOP_ROUTE_DETAILED = 0`), so their GDS has no signal wires; P11 is the first to reach detailed routing in the flow |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then the checks of our own (the top's run leaves the checks that need wires open) |
| `make pictures`, `make top-pictures` | the layout pictures in `runs/` |
| `make ci` | the checks that run on every landing |
| `make check-sim-tile`, `make check-sim-top` | scan shift through every chain and the four-state reset check on the final netlists, with their bad-input cases |
| `make checks-levels`, `make checks-levels-fault` | flat timing, clock skew, SLVT share, tile utilization and IR per tile instance from the sign-off runs of both levels, and the same checks on bad inputs (`LEVELS_DESIGN=sanya_tile` for the tile alone) |

The test command, which `.ci/run` calls:

    make ci

It runs the bench, coverage and mutants at the top, the tile's bench, the tile through placement with its early sign-off, the floorplan and scan rules (and their check on a bad input), and the top's synthesis with its early sign-off. It ends with a line `ci: N passed, N failed`.

## Status

- Done: specification, model, RTL of both levels at full size, bench (eleven runs, 6.000 micro-ops per cycle), mutants (30 of 30 caught at the top) and coverage (100% of lines and branches) in CI, the tile from RTL to GDS with every sign-off check passing (T5, rebuilt as T6 with the same figures), the tile's scan shift, four-state reset, flat timing, skew, SLVT, utilization and IR checks (run again on T6, all passing), top synthesis, the west-block floorplan, the bump pattern as the top's supply sources, the top's first and second full passes (P6, P9) without signal wires, and the third (P11) through global routing without overflow into detailed routing.
- Passed at the top in P9: lock, design, size, structure, crossings, equivalence, RTL, gate-level simulation, placement, grid, macros and levels (against the tile's passing run). Passed on P6's netlists: the scan shift of both chains through the top and its tiles, the four-state reset check, and the SLVT share over both levels (14.1%). Passed in this session on the RTL: lock, design, bench, coverage and mutants (`signoff run --only`), and the early sign-off of the synthesized top with the changed reset constraint.
- Open at the top: detailed routing to the end (87,012 violations after P11's first iteration), and with it the final database, LVS, DRC, extraction and every timing check; setup and hold on extracted wires (P11 on the global routes: -265.8 ps and -10.7 ps); skew across the hierarchy, flat timing and per-instance IR. Each is a row in `signoff/pending` with its figure.
- RTL freeze is not declared: review row 18 (the producer read into the steering) is still open, and the top's routed timing, which would show whether it needs an RTL change, does not exist yet. Row 19 no longer calls for one: its overflow came from the skipped global-routing rounds.
- The flow's placement stage stops on an unconnected supply. Unconstrained endpoints and constraints that match nothing are caught by the early sign-off run in `make ci`.
