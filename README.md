# Sanya-RS

Sanya-RS is the distributed micro-op scheduler of an x86-class server core. Rename dispatches up to six micro-ops per cycle into it. The top steers each one to one of eight issue-queue tiles, one per execution port, where it waits for its two register sources and its flags source and then issues oldest-first. The block is built in ASAP7 for 0.9 GHz at the slow corner as two levels: the tile `sanya_tile`, hardened once and placed eight times, and the top `sanya_rs` with the steering, the 256-entry ready scoreboard, the tag spine and the ring controller.

![Routed tile](runs/sanya_tile.png)

The design is **not signed off**. The tile is routed and clean in DRC and LVS but misses setup by about 20 ps. The top is placed on its floorplan and misses setup in its dispatch stage. The open items are listed below and in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, virus | 6.0 micro-ops per cycle | 6.000 | bench `test=virus`, sign-off `bench` |
| tile setup, slow corner | >= 0 ps | see `runs/runs.rst` | tile run 3 |
| tile hold, fast corner | >= 0 ps | see `runs/runs.rst` | tile run 3 |
| top setup, slow corner | >= 0 ps | placed only | top run 2 |
| skew within a tile | <= 80 ps | not measured yet | |
| skew across the hierarchy | <= 100 ps | not measured yet | |
| static IR drop, 1.25 x virus power | <= 3% per rail | not measured yet | |
| SLVT share | <= 28% of cells | tile 14.0%, top 27.9% at placement | tile run 3, top run 2 |
| tile cells | about 24,000 | 24,044 synthesized at 27 entries | tile run 3 |
| top cells | estimate 28,000 | 39,209 synthesized | top run 2 |

Every figure names its run in `runs/runs.rst`, which also gives the commit it was made from.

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

- Closed: specification, model, RTL of both levels at full size, bench (ten runs, 6.000 micro-ops per cycle), mutants and coverage, tile floorplan, scan, clock tree, routing and GDS, top synthesis, floorplan and placement.
- Open: tile setup by about 20 ps, top setup in D1 and at the east outputs, the top's clock tree and routing, IR drop, skew, flat timing, and the hand-off views of the top. Each is a row in `signoff/pending` with its figure.
