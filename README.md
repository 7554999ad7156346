# Sanya-RS

Sanya-RS is the distributed micro-op scheduler of an x86-class server core. Rename dispatches up to six micro-ops per cycle into it. The top steers each one to one of eight issue-queue tiles, one per execution port, where it waits for its two register sources and its flags source and then issues oldest-first. The block is built in ASAP7 for 0.9 GHz at the slow corner as two levels: the tile `sanya_tile`, hardened once and placed eight times, and the top `sanya_rs` with the steering, the 256-entry ready scoreboard, the tag spine and the ring controller.

![Top level, M4, M6 and M7, run R4](runs/sanya_rs.png)

**The block is not signed off.** The tile is signed off, but the top's west block, which holds the scoreboard and the steering, does not route. The top's routing, LVS, IR on VSS, DRC, setup and slew therefore stay open, and so do the flat timing and the IR of the top's own cells on VSS. The current release is 1.0 (tag `v1.0`). The tile's figures below come from run R2 and the top's from run R4, which run R5 repeated with the same figures and the project's metal gap deck added to the DRC check. The open items and their figures are in `signoff/pending`, and every run is recorded in `runs/runs.rst`.

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout. Nothing else is installed by the flow.

## Targets and results

Tile figures come from run R2 and top figures from run R4, which laid out the top again on R2's tile (rebuilt with R2's figures), by their sign-off runs or the named check, except where a row names a commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, virus | 6.0 micro-ops per cycle | 6.000 | bench `test=virus`, R2 top sign-off |
| tile setup, SS | >= 0 ps | +15.1 ps | R2 tile sign-off, b3ed6de |
| tile hold, FF | >= 0 ps | +8.1 ps | R2 tile sign-off, b3ed6de |
| tile outline | <= 7,410 um2 | 7,387.2 um2 (147.096 x 50.220 um) | R2 tile sign-off, b3ed6de |
| tile utilization, routed | 52% | 51.4% in the flow's final report; 51.7% with taps by `make tile-utilization` | R2 flow and check |
| skew within a tile | <= 80 ps | 40.0 ps across the tile's flip-flops, 26.7 ps at its port registers | R2 tile sign-off |
| tile static IR, 1.25 x virus power | <= 3% per rail | 0.34% VDD, 0.31% VSS (`doc/ir_drop.rst`, tile part); at the virus power 0.27% VDD and 0.25% VSS in R2's tile sign-off | R2, `make ir-instances` and tile sign-off |
| top outline | <= 130,000 um2 | 125,551 um2 (775.008 x 162.000 um) | R4 top sign-off |
| top setup, SS | >= 0 ps | -234.3 ps (dispatch pins into the scoreboard's read registers, 1,976 endpoints); output setup -22.5 ps (tile 0's `issue_src1_tag`, 6 endpoints) | R4 top sign-off |
| top hold, FF | >= 0 ps | met in both modes at every corner, after the ECO stage's hold repair | R4 top sign-off |
| top detailed routing | no violations | 61,892 after the ECO stage's route (62,104 after the route stage's second iteration, 86,608 after its first); the sign-off check lists 50,188 markers, 49,585 of them in the west block, and LVS 629 shorts | R4 top sign-off |
| top DRC | no class beyond a stock block's, and no gap under 18 nm on M1 to M3 | kit deck: 5,173 judged markers; 4,213 of the 4,241 in the rules that the check lists lie in the west block. Metal gap deck: 5,578 gaps under 18 nm (M1 126, M2 1,596, M3 3,856), 5,439 of them in the west block, every one at a violation that the detailed router reports in its unfinished route | R4 top sign-off; R5 top sign-off and `scripts/metal_gaps_count.py` |
| top slew | <= 320 ps | 912 pins over, worst 628 ps, nothing repaired on routed wires but hold | R4 top sign-off |
| skew across the hierarchy | <= 100 ps | `clk` 78.8 ps at SS and 64.7 ps at FF, `ring_clk` 26.6 ps at SS and 28.3 ps at FF | R4, `make clock-skew` |
| port skew at the `clk` port registers | <= 55.6 ps | 26.8 ps at SS, 34.1 ps at TT, 40.8 ps at FF. `ring_clk` port skew 8.3 ps at SS | R4 top sign-off |
| static IR per tile instance and top | <= 3% per rail at 1.25 x virus power | tile instances 1.20% to 1.90% on VDD and 1.26% to 2.01% on VSS, top cells 1.67% on VDD; top cells 48.96% on VSS through the shorts of the unfinished route (`doc/ir_drop.rst`). The sign-off IR check at the virus power reads 1.34% on VDD against its 2% | R4, `make ir-instances` and top sign-off |
| SLVT share | <= 28% of cells | 14.7% (tile 13.4%) | R4, `make slvt-share` |
| tile cells | about 24,000 | 24,041 synthesized, 25,690 placed and routed | R2 |
| top cells | about 17,000 in the requirements, about 41,000 in `doc/plan.rst` | 40,807 synthesized (3,777 flip-flops), 55,194 placed and routed | R4 |
| virus power | | one tile 10.67 mW, the block 135.16 mW at TT | R4 sign-off |
| scan chains | every chain shifts | tile 2,214 and 40; top with its tiles 21,445 on `clk` and 364 on `ring_clk`, all pass | tile R2, top R4, `make check-sim-tile check-sim-top` |
| reset, four-state | no control output unknown | tile and top pass | tile R2, top R4 |
| mutants at the top | the command's bars: 26 of 30 drawn, 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic. The two survivors set *req* to 1 instead of 0 at the status copy's restart. The copy then runs as the exact complement of the correct one, with the same shadows, whenever both resets overlap as long as the interface asks, so no test within the interface catches them | 52ccc72, and CI at 5f33ef9 |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the plan (`plan.rst`), the specification of ports and registers (`interface.rst`), the review table (`design_review.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | cycle-accurate model of the specification on both clocks |
| `tb/` | self-checking top-level testbench, run in lockstep with the model |
| `constraints/` | SDC per level and mode, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `make` |
| `scripts/` | checks of our own and the bump generator |
| `signoff/` | sign-off configuration per level, locked limits and pending items |
| `runs/` | runs table, run records and layout pictures |
| `tests/cases/` | inputs that the checks must reject |

## Building

`build/` holds every result and can be removed at any time.

| command | result |
|---|---|
| `make tile` | tile from RTL to GDS and its timing views |
| `make top-place`, `make top-grt`, `make top-route`, `make top` | top through placement, through global routing (`5_1_grt.odb`), through detailed routing (`5_route.odb`), or to its final database and GDS, on the tile's views (`TOP_TILE_VIEWS` names another folder of views); the detailed route stops after the router's second iteration (`TOP_DRT_END_ITER`) |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each with `--record` (the tile's beside the top's flow), then the checks of our own, the views, the IR table and the pictures side by side, each run even when another misses. The stages took about 4 hours on the 15 cores of R4's machine (stage times in `runs/runs.rst`, section R4) |
| `make views` | the hand-off of both levels in `build/sanya_tile/handoff` and `build/sanya_rs/handoff`: GDS, abstract, Liberty per corner, netlist, SPEF and the SDC of each mode |
| `make TILE_ECO=1 tile`, `make TOP_ECO=0 top` | the tile's flow with the ECO stage on the routed database, off by default for the tile, and the top's flow without it, on by default for the top with hold repair only |
| `make ir-instances` | the IR table `doc/ir_drop.rst` and the drop maps in `runs/` from the sign-off runs |
| `make pictures`, `make top-pictures` | the layout pictures in `runs/` |
| `make tile-grid-tracks`, `make tile-power-groups` | the tile's M3 and M4 tracks cut by its supply grid, and its virus power by kind of cell, from its final database and sign-off run |
| `make ci` | the checks that run on every landing |
| `make metal-gaps-fault` | the project's metal gap deck on its case (`tests/cases/metal_gaps.py`): it must pass shapes 18 nm apart and report the gap under 18 nm on each of M1, M2 and M3; `python3 scripts/metal_gaps_count.py REPORT.lyrdb TOP --router ROUTER.rpt X` places a sign-off run's markers (`drc/own0.lyrdb`) against the router's violation report |
| `make check-sim-tile`, `make check-sim-top` | scan shift through every chain and the four-state reset check on the final netlists, with their bad-input cases |
| `make checks-levels`, `make checks-levels-fault` | flat timing, clock skew, SLVT share, tile utilization and IR per tile instance from the sign-off runs of both levels, and the same checks on bad inputs (`LEVELS_DESIGN=sanya_tile` for the tile alone) |

The test command, which `.ci/run` calls:

    make ci

It runs the testbench, coverage and mutants at the top, the testbench of the tile, the tile through placement with its early sign-off, the floorplan and scan rules (and their check on a bad input), the top's synthesis with its early sign-off, and the project's metal gap deck on its case (`make metal-gaps-fault`). The steps run side by side, at most three at a time, and a step that reads another's database or netlist starts after it. Their core counts in `flow/checks.mk` fill the 15 cores of the CI machine, so a smaller machine needs lower ones, for example `make ci CI_CORES_FUNCTION=4 CI_CORES_LAYOUT=1 CI_CORES_OTHER=1`. Each step's output is printed when the step ends. The run ends with a line `ci: N passed, N failed`, in which a step that could not start counts as failed.

## Status

Done:

- Specification, model and RTL of both levels at full size. The scoreboard is built as 16 row slices (28c3050, review rows 23 to 26).
- Testbench (12 runs), coverage and mutants, all in CI.
- The tile from RTL to GDS with SIGNOFF PASS (R2, 27 checks, and 28 under the release bars).
- The status copy, on which no STATUS read after a reset of either domain alone returns a copy from before that reset (b3ed6de). The bench runs `core_reset` and `ring_reset` check this (52ccc72).
- The top from RTL to GDS with signal wires (R4, on R2's tile). Its sign-off run passes 23 checks and has every failure on the pending list (SIGNOFF OPEN). Hold, the port skew, the VDD drop and the skew of both clocks across the hierarchy are met.
- The bump grid starts half a bump from the west edge, and the floorplan rounds the die's width to it (497ab96), so a change of the tile's width moves no bump.
- The clock trunk of the top (cc3421d), with buffers at most 80 um apart, its taps balanced at both corners and the top's registers on return lines (b1864cc, 7ab8493).
- The top's grid with an M5 pair at each tile's halo edge, so that the rows that end at a tile are fed at both ends (5252013).
- The ECO stage on the routed database (de07608), on for the top with hold repair only (5cafedb, cbaa5b3) and off for the tile.
- Views and hand-off of the tile from R2 and of the top from R4 (`make views`), and the IR hand-off table and maps for every tile instance and the top (`doc/ir_drop.rst`).
- The project's metal gap deck (`signoff/rules/metal_gaps.drc`), which the sign-off's DRC check of both levels runs on the whole GDS (`decks.own`): two M1, M2 or M3 shapes closer than 18 nm, at edges of any length. It finds nothing in the tile (R5) and on the stock cells alone, and fails on its case (`make metal-gaps-fault`, a CI step).
- Release 1.0 (tag `v1.0`), built by run R1 with `make signoff` from a clean checkout (`runs/runs.rst`, section R1).

Open at the top:

- `make signoff` has not run as one command on the current RTL and flow. R4 built both levels from an empty build folder with `make tile`, `make top`, the sign-off targets and the checks, each started by hand (`runs/runs.rst`, section R4). No ECO script or metal patch is kept for an earlier layout. The only ECO is the flow's ECO stage, which `make top` runs.
- The west block does not route, and with it LVS, IR on VSS, DRC and the routed setup and slew stay open. Four attempts have not made it route: a wider block (P12), the scoreboard as row slices (P13b, a tenth less wire), padding in a wider block (P13c) and a lower placement density (P15a to P15c). The router's second iteration removes 28% of the top's violations (R4), where in the tile it removes 78% (T7). The block carries about 43 um of placed wire per um2 where its cells stand (P13b), against 19.6 in the tile (T7). The next step is an architecture change that lowers the fan-out of the scoreboard's table bits and column selects.
- Against the release (R1), R4's router violations (61,892 against 57,743), routing markers, LVS shorts, judged DRC markers (5,173 against 4,611), worst slew (628 against 481 ps) and VSS drop (39.2% against 26.9%) stay worse, all in the west block's unfinished route. No change since the release raises them for every placement (`runs/runs.rst`, section R5b to R5e): the detailed router gives the same counts at 8 and 12 threads, R2's and R4's trees move its first iteration by 0.2%, and placements that differ only outside the west block (a die 0.432 um wider, R2's die) give that iteration 83,103 to 86,811 violations, where R1 gave 81,163. These figures follow the west block's route and are mended with it.
- The kit's DRC deck, as the sign-off's DRC check runs it for ASAP7, keeps an M1 to M3 spacing marker only where no edge of 36 nm or less touches it, and keeps a tip-to-side marker only where no edge over 36 nm does; it also reads some 10 um windows of a large die only (36 of the tile's 90). A line end closer than 18 nm to another shape is therefore reported by no rule of that deck. The project's metal gap deck stands in for the 18 nm floor over the whole die. It does not measure the longer rules at short edges of the ASAP7 design rule manual (section 3.12: tip to side 25 nm, tip to tip 27 and 31 nm, corner to corner 20 nm). The kit's technology LEF gives the router no 25 nm tip-to-side rule on M1 to M3, and a rough probe on R5's tile (each edge of 36 nm or less against each longer edge, projected, under 25 nm) found 4,633 such markers on M1, not sorted into line ends and jogs. These stay unmeasured by any check of the project.
- D1 (review row 18), the long spine paths (take registers to the far tiles, the core reset to the east bank) and the issue payload of tile 0 to the east pins.
