# Sanya-RS

Sanya-RS is the distributed micro-op scheduler of an x86-class server core. Rename dispatches up to six micro-ops per cycle into it. The top steers each one to one of eight issue-queue tiles, one per execution port, where it waits for its two register sources and its flags source and then issues oldest-first. The block is built in ASAP7 for 0.9 GHz at the slow corner as two levels: the tile `sanya_tile`, hardened once and placed eight times, and the top `sanya_rs` with the steering, the 256-entry ready scoreboard, the tag spine and the ring controller.

![Routed tile](runs/sanya_tile.png)

The design is **not signed off**. The tile is routed, clean in DRC and LVS, passes bench, gate simulation, coverage, mutants, equivalence and crossings, and its sign-off run is OPEN on four items: setup (-14.3 ps), its own IR share, the `scan_en` slew and the record. The top is placed on its floorplan and misses setup by about 200 ps in the dispatch stage and along the spine; it has no clock tree, routing or GDS yet. The open items are listed in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, virus | 6.0 micro-ops per cycle | 6.000 | bench `test=virus`, sign-off T4 |
| tile setup, SS | >= 0 ps | -14.3 ps, 8 endpoints | T4, sign-off |
| tile hold, FF | >= 0 ps | +7.9 ps | T4, sign-off |
| top setup, SS | >= 0 ps | -199.5 ps at placement | P3, flow report |
| skew within a tile | <= 80 ps | 43.0 ps on `clk` | T4, sign-off `clock_skew_ns` |
| skew across the hierarchy | <= 100 ps | not measured, the top has no clock tree | |
| static IR drop, 1.25 x virus power | <= 3% per rail, tile share 0.4% and top 2.0% at the virus power | tile alone 1.44% VDD, 1.07% VSS at the virus power; top not analysed | T4, sign-off `ir` |
| SLVT share | <= 28% of cells | tile 14.5%, top 24.4% at placement | T4, P3, flow reports |
| tile utilization, routed | 52% | 51.4% | T4, sign-off `placement` |
| tile cells | about 24,000 | 24,044 synthesized at 27 entries | T3 |
| top cells | 28,000 estimated | 39,290 synthesized | P3 |
| virus power, one tile | | 10.58 mW at the typical corner | T4, sign-off `power` |

The runs and the commits they were made from are listed in `runs/runs.rst`. The picture above shows M4 to M6 of the tile of run T4, drawn by `make pictures` (`scripts/layout_picture.py`).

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
| `make top-place` | top through placement on the tile's views |
| `make ci` | the checks that run on every landing |

The test command, which `.ci/run` calls:

    make ci

It runs the bench, coverage and mutants at the top, the tile's bench, the tile through placement with its early sign-off, the floorplan and scan rules (and their check on a bad input), and the top's synthesis with its early sign-off. It ends with a line `ci: N passed, N failed`.

## Status

- Done: specification, model, RTL of both levels at full size, bench (ten runs, 6.000 micro-ops per cycle), mutants (30 of 30 and 20 of 20) and coverage, tile floorplan, scan, clock tree, routing, GDS and views, top synthesis, floorplan, bump pattern and placement.
- Open: tile setup by 14 ps, the tile's IR share and `scan_en` slew, top setup in the dispatch stage and along the spine, spine congestion at global route, the top's clock tree, routing and GDS, the top's IR drop, skew across the hierarchy, flat timing, the scan shift simulation, the four-state reset check and the hand-off views of the top. Each is a row in `signoff/pending` with its figure.
- The flow's placement stage stops on an unconnected supply. Unconstrained endpoints and constraints that match nothing are caught by the early sign-off run in `make ci`.
