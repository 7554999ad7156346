Sanya-RS integration notes
==========================

``sanya_rs`` is placed once per core, beside rename on its west edge and the execution units on its east edge. It contains eight hardened instances of ``sanya_tile``, in two rows of four either side of a horizontal spine, and the top's own logic in a west block and along the spine. The behaviour at the ports is specified in ``interface.rst``, and the sizes below are derived in ``plan.rst``. Figures name the run that made them, as listed in ``runs/runs.rst``.

The block is not signed off. The tile is (runs T5 and T6). The top's latest layout, run P11, has an unfinished detailed route, so its timing, clock and IR figures below are those of that database and will change.

Hookup
------

- Rename drives ``dispatch_*`` from registers and must keep to the rules for rename in ``interface.rst``. The credit may be registered once more in rename, but a credit older than two cycles must not be used.
- The execution ports take ``issue_*`` without backpressure. A port sees at most one micro-op per cycle.
- The load-store unit drives one ``tag_in_*`` bus per load return, once per load.
- The core's register ring connects ``ring_in_*`` and ``ring_out_*``. A packet reaches the controller with hop 0 and tile *t* with hop *t*\ +1, and comes back nine ring cycles later.
- ``scan_en`` and ``test_mode`` are 0 in functional use.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - tile ``sanya_tile``
     - top ``sanya_rs``
   * - die
     - 147.528 um x 50.220 um, 7,408.86 um\ :sup:`2` (run T5)
     - 775.008 um x 162.000 um, 125,551 um\ :sup:`2` (runs P6 to P11)
   * - core
     - 146.448 um x 49.140 um, 0.54 um margin
     - 0.54 um margin
   * - signal layers
     - M1 to M6, pins on M5
     - M1 to M7, only M7 over a tile, pins on M4 and M6
   * - supply
     - VDD and VSS on the M6 straps
     - VDD and VSS on M9, fed by bumps; M8 and M9 carry power only
   * - clock pins
     - ``clk`` and ``ring_clk`` on the south edge, in the middle of the spine tag pins
     - ``clk`` in the middle of the west edge, between dispatch lanes 2 and 3; ``ring_clk`` near its north end

The tile's sides follow from the core area of run T5 (7,196.45 um\ :sup:`2`) and the floorplan script's rounding, as ``plan.rst`` derives.

Every signal pin of the tile is on its south edge, on M5 tracks (0.048 um pitch), 0.024 um by 0.192 um, at least 2 um from the corners and clear of the M5 straps. From west to east the pins are the ring, ``ring_enable``, the resets, scan and the takes, then the six steered lanes with the six copies of each bit side by side, the nine spine tag buses with the two clocks, and at the east end ``result_*`` and ``issue_*``. The north row is placed R0 and the south row MX, so both rows' pins face the spine.

The top's pins sit on the west and east edges, on M4 and M6 in turn, 0.192 um long and 0.024 um (M4) or 0.032 um (M6) wide, clear of the M6 straps.

.. list-table:: Top pin edges in the floorplan of P11, north to south (``flow/sanya_rs/pins.tcl``)
   :header-rows: 1

   * - edge
     - pins
     - span
   * - west, 438 pins
     - ``scan_in``, ``scan_en``, ``test_mode``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``credit_tile``, dispatch lanes 0 to 2, ``clk``, ``rst_n``, lanes 3 to 5, ``ring_out_*``, ``scan_out``
     - y = 11.0 to 151.0 um, the west block's edge
   * - east, 546 pins
     - ``issue_*`` of ports 0, 2, 4, 6, ``tag_out_*`` of ports 0, 2, 4, 6, ``tag_in_*``, ``tag_out_*`` of ports 7, 5, 3, 1, ``issue_*`` of ports 7, 5, 3, 1
     - y = 51.8 to 110.2 um, the spine less the tile halo

Tile placement
~~~~~~~~~~~~~~

The floorplan script places tile *t* in column *t*/2, the even port in the north row (R0) and the odd port in the south row (MX), 25.056 um further east. Columns are 157.248 um apart, which leaves 9.72 um channels. The spine runs from y = 50.76 um to 111.24 um. Cells keep 1.08 um from every tile.

Supply and bumps
----------------

VDD and VSS bumps, each a 25 um square, sit in a checkerboard on a 50 um pitch over the whole die: 16 columns and 3 rows, 24 bumps per rail, centred on the die with the first (VDD) at (12.504, 31.000) um. The rows at y = 31 and 131 um lie over the south and north tile rows, and the row at y = 81 um over the spine. A rail's bumps are therefore 70.7 um apart. Each bump feeds the three or four M9 straps of its net under it (2.0 um wide, in pairs every 6.4 um). ``make top-bumps`` derives the pattern from the floorplan and fails if it differs from ``signoff/sanya_rs.bumps.toml``, the supply sources of the top's sign-off.

The grid below M9, in short:

- Top: M8 like M9, M7 pairs of 0.288 um every 10.8 um and every 5.4 um over a tile, laid out from each tile's middle so that every instance gets the same M7 straps, M6 pairs every 10.432 um in the spine, M5 pairs of 0.216 um every 10.8 um.
- Tile: M6 pairs of 0.288 um every 10.432 um, which are the tile's supply pins, M5 pairs of 0.216 um every 3.6 um, and M1 and M2 rails. The top lands its M7 straps on the M6 pins.

Each tile meets the bump grid at its own offset. The table gives each instance's lower-left corner and the bump centres over it in the tile's own frame (x from its west edge, y from its pin edge). Every instance has one row of three bumps 19.76 um from its pin edge, because the bump rows are symmetric about the spine, so the instances differ only along x and in the rail that gets two of the three bumps. The positions are derived from ``flow/sanya_rs/floorplan.tcl`` with the settings of ``flow/sanya_rs.mk`` and the tile's outline of run T5. The floorplan stage prints the same placements, and no 2 um square holds two instances' offsets.

.. list-table:: Tile instances against the bump grid
   :header-rows: 1

   * - tile
     - orientation
     - lower-left corner (um)
     - bumps over the tile, x in the tile's frame (um)
   * - 0
     - R0
     - (120.096, 111.240)
     - VSS 42.408, VDD 92.408, VSS 142.408
   * - 1
     - MX
     - (145.152, 0.540)
     - VSS 17.352, VDD 67.352, VSS 117.352
   * - 2
     - R0
     - (277.344, 111.240)
     - VDD 35.160, VSS 85.160, VDD 135.160
   * - 3
     - MX
     - (302.400, 0.540)
     - VDD 10.104, VSS 60.104, VDD 110.104
   * - 4
     - R0
     - (434.592, 111.240)
     - VSS 27.912, VDD 77.912, VSS 127.912
   * - 5
     - MX
     - (459.648, 0.540)
     - VSS 2.856, VDD 52.856, VSS 102.856
   * - 6
     - R0
     - (591.840, 111.240)
     - VDD 20.664, VSS 70.664, VDD 120.664
   * - 7
     - MX
     - (616.896, 0.540)
     - VSS 45.608, VDD 95.608, VSS 145.608

Clocks at the ports
-------------------

The port budgets below count from the mean clock arrival at the block's port registers, not from the clock pin. The chip's own paths to and from the block must therefore add that latency.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - value
     - run
   * - tile
     - ``clk`` latency, clock pin to registers
     - 235.7 ps
     - T6, sign-off
   * - tile
     - clock tree path in the timing views
     - 191.0 to 226.5 ps at SS, 112.8 to 137.6 ps at FF
     - T6 views
   * - tile
     - ``clk`` skew
     - 26.5 ps (limit 80 ps)
     - T5 and T6
   * - top
     - ``clk`` mean arrival at the port registers
     - 650.6 ps at SS
     - P11, sign-off
   * - top
     - latest port register (``tag_out_*``, east spine bank)
     - 753.9 ps at SS, 103.4 ps after the mean (sign-off allows 55.6 ps)
     - P11, sign-off
   * - top
     - ``clk`` arrival at the top's own registers and at the tiles' registers
     - 611.1 to 753.9 ps and 617.3 to 672.3 ps at SS
     - P11, ``make clock-skew``
   * - top
     - ``clk`` skew across the hierarchy
     - 142.9 ps at SS, 122.0 ps at FF (limit 100 ps)
     - P11, ``make clock-skew``
   * - top
     - ``ring_clk`` skew
     - 102.7 ps at SS
     - P11, ``make clock-skew``

The top's latency at FF and the ring clock's latency at either level are not recorded.

Port budgets
------------

Budgets are at SS, with 33 ps setup and 8 ps hold uncertainty and 5% derates on cells and nets, and every input is driven by ``BUFx2_ASAP7_75t_R``. Outputs are loaded with 3 fF, and ``tag_out_*`` with 10 fF. Every minimum delay is 0.

.. list-table:: ``sanya_rs`` (``constraints/sanya_rs.func.sdc``, ``sanya_rs.shift.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - mode ``func``
     - mode ``shift``
   * - ``dispatch_*``
     - ``clk``
     - 555 ps input delay
     - 5,000 ps
   * - ``credit_tile``
     - ``clk``
     - 500 ps output delay
     - 5,000 ps
   * - ``issue_*``
     - ``clk``
     - 445 ps output delay
     - 5,000 ps
   * - ``tag_in_*``
     - ``clk``
     - 720 ps input delay
     - 5,000 ps
   * - ``tag_out_*``
     - ``clk``
     - 720 ps output delay
     - 5,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 556 ps
     - 5,000 ps
   * - ``rst_n``
     - ``clk``
     - no external delay, at most 1,111 ps to the reset synchronizer, no hold check
     - 5,000 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``
     - 2,500 ps
     - 5,000 ps

The tile's budgets hold only between the tile and the top, and are listed for a reuse of the tile views.

.. list-table:: ``sanya_tile`` (``constraints/sanya_tile.func.sdc``, ``sanya_tile.shift.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - mode ``func``
     - mode ``shift``
   * - ``lane_*``, ``take_*``, ``spine_*``
     - ``clk``
     - 320 ps input delay
     - 5,000 ps
   * - ``issue_*``, ``result_*``
     - ``clk``
     - 928 ps output delay
     - 5,000 ps
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 555.5 ps
     - 5,000 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_enable``, ``ring_rst_n``, ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``
     - 2,500 ps
     - 5,000 ps

Paths between ``clk`` and ``ring_clk`` are bounded to 1,111 ps in both modes, and have no hold check.

Resets and bring-up
-------------------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. All other registers reset synchronously, so the clock of a domain must run while its reset is low. The tiles receive the synchronized resets from the top. The bring-up that the testbench uses is:

#. Run ``clk`` and ``ring_clk``, with ``scan_en`` and ``test_mode`` at 0.
#. Hold ``rst_n`` and ``ring_rst_n`` low (the testbench holds both from power-up for at least three cycles of each clock).
#. Release ``ring_rst_n``. The tile enables and the affinity control are at their reset value of 1. The first ring cycle with the synchronized reset high accepts a packet.
#. Release ``rst_n`` (the testbench does so one ring cycle later). The first ``clk`` cycle with the synchronized reset high accepts ``dispatch_*`` and ``tag_in_*``.
#. Wait for ``credit_tile``. The credits rise once the enables have crossed into ``clk`` (three cycles later when both resets are released together). Rename may dispatch a type only on its tiles' credit.

Either reset may be asserted at any time, alone or with the other, and released in either order. A reset of one domain leaves the other running: while the core is in reset the credits are 0 and dispatch is ignored, and the ring can read ``core_in_reset`` in the controller's STATUS register (hop 0, address 1). While the ring is in reset, ring packets are dropped and the tile enables return to 1.

Scan
----

Each level has one chain per clock domain. At the top each chain runs from ``scan_in`` through tiles 0 to 7 in order and then through the top's own flip-flops to ``scan_out``, as the scan stage stitches it (``flow/sanya_rs/scan.tcl``). The reset synchronizers' flip-flops are on no chain.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - flip-flops
     - run
   * - tile
     - 0
     - ``clk``
     - 2,213
     - T6 netlist
   * - tile
     - 1
     - ``ring_clk``
     - 37
     - T6 netlist
   * - top with its tiles
     - 0
     - ``clk``
     - 21,437 (8 x 2,213 in the tiles and 3,733 in the top)
     - P11 netlists
   * - top with its tiles
     - 1
     - ``ring_clk``
     - 337 (8 x 37 in the tiles and 41 in the top)
     - P11 netlists

Every chain shifts end to end on the final netlists (``make check-sim-tile``, ``make check-sim-top``).

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 1.111 ns, ``ring_clk`` 5 ns
   * - shift
     - 1
     - 1
     - both 10 ns (100 MHz)

``scan_en`` selects every scan input and opens every clock gate. ``test_mode`` passes ``rst_n`` and ``ring_rst_n`` straight through their synchronizers, so the tester controls the resets. The tile has ``test_mode`` as a port only, to match the top's scan interface, and reads it nowhere. Capture with ``scan_en`` at 0 and ``test_mode`` at 1 is not one of the constrained modes. Flat timing across the levels in shift mode meets setup and misses hold by 20.6 ps at FF on the dispatch inputs into their D0 registers (P11, ``make flat-timing``).

Power virus
-----------

The virus is the testbench run ``+test=virus +seed=1`` of ``tb/sanya_tb.sv``, at 1.111 ns with the rename lag of 2 (its defaults). Both sign-off configurations name it as their power workload (``test=virus,seed=1``). It dispatches a group of six micro-ops in every cycle for 1,500 cycles:

- Lanes 0 and 1 carry loads (latency 0), and lanes 2 to 5 carry single-cycle consumers whose first source is one of the two loads. The group's port types rotate over four groups, so that every tile receives micro-ops and six issue in every cycle.
- Each load's tag returns on ``tag_in_*`` (the load's lane) a fixed time after dispatch, 33 cycles at 27 entries. The consumers wait that long in their tiles, which keeps every tile as full as the credit rule allows (at least eight entries free).
- Destination tags are given out in complementary pairs: each lane slot (a port type and lane parity, or a load lane) takes a tag and next its bitwise complement. The other sources alternate between ``0x55`` and ``0xaa`` and between ``0x33`` and ``0xcc``, and opcodes between ``0x555`` and ``0xaaa``. The pattern is meant to flip most bits of the dispatch lanes, the issue payload and the tag buses from one value to the next.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - micro-ops issued per cycle, steady state
     - 6.000
     - T5 sign-off ``bench``, P11 sign-off ``goals``
   * - steady window
     - 73.9 to 1,692.6 ns
     - T5 sign-off
   * - one tile, TT
     - 10.62 mW, 1.43 W/mm\ :sup:`2` of its die
     - T5 and T6 sign-off ``power``
   * - whole block, TT
     - 131.5 mW, of which the eight tiles take 84.9 mW; 1.05 W/mm\ :sup:`2` of the die
     - P11 sign-off ``power``

The run also prints the average tile occupancy and the ``tag_out_*`` toggles per port and cycle, which no run has recorded yet, so neither the occupancy nor the toggle rate is measured.

The activity file is not in the repository. ``make signoff`` runs the sign-off command on each level, and its ``power`` check simulates the workload on the final netlist with extracted parasitics and writes the power of every instance under ``build/signoff/NAME/power/``, from which ``make ir-instances`` reads. No make target writes the activity on its own.

Static IR drop
--------------

The limit is 3% of VDD per rail at 1.25 times the virus power, shared as 2.0% for the top and 0.4% for the tile at the virus power (``plan.rst``). The tile's own run feeds the tile at its M6 pins. ``make ir-instances`` adds the top's drop at each instance's supply pins to the tile's own worst drop and scales the sum by 1.25.

The same target writes the hand-off table to ``ir_drop.rst``: for each rail, every tile instance with the bumps over it and the top's own cells, with the worst drop, its place and the two shares. It also draws the drop maps of the worst instance and of the top, one per rail (``runs/ir_tile_VDD.png``, ``runs/ir_tile_VSS.png``, ``runs/ir_top_VDD.png`` and ``runs/ir_top_VSS.png``), whose colour scales are given in ``ir_drop.rst``. Run on the tile alone (``LEVELS_DESIGN=sanya_tile``), it writes both beside its summary under ``build/checks/levels/sanya_tile/`` and leaves the committed ones alone.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - tile alone, worst rail, virus power
     - 0.29% of 0.7 V (2.0 mV)
     - T5 and T6 sign-off ``ir``
   * - eight tile instances, VDD, 1.25 x virus power
     - 1.21% to 2.01%
     - P11, ``make ir-instances``
   * - the top's own cells, VDD, 1.25 x virus power
     - 1.60%
     - P11, ``make ir-instances``
   * - VSS, instances and top
     - not yet measured: the unfinished route shorts VSS to signal nets, which reads 35.5% (249 mV) at the virus power at (227.1, 51.8) um
     - P11 sign-off ``ir``

The VDD figures come from a database whose route is unfinished, and stand until the top routes clean. The committed ``ir_drop.rst`` and the tile's two maps were made from the tile's sign-off run of T7 alone, so they hold no share of the top. The rows of the eight instances and the top's maps come with the top's next sign-off run.

Hot spots under the virus
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan expected the CAM columns, the flop-dense entry array and their clock buffers to be the hot spots, with grid added there taking the tag buses' tracks. What the runs show:

- The tile's M6 strap pitch was set from the count of tag wires (``plan.rst``, power grid). The M5 pitch sets the drop, which sits in the rails and via stacks between a cell and its nearest M5 strap: with 0.12 um straps every 10.8 um the tile dropped 1.44% on VDD (T4), and with 0.216 um straps every 3.6 um 0.29% (T5), within the 0.4% share.
- The tag buses kept their tracks: T5 and T6 route with no overflow and no DRC marker, and meet setup with +9.7 ps. How many M3 and M4 tracks the M5 via stacks take from the tag wires is not measured.
- Under the present grid the tile's worst drop again lies at input buffers in the bottom row at the pin edge (T7 sign-off, virus power): ``input256`` (of ``lane_src1_tag[10]``) at (18.549, 0.81) um with 2.02 mV on VDD, and ``input294`` (of ``lane_src1_tag[45]``) at (21.357, 0.54) um with 1.69 mV on VSS. On the older grid (T3, T4) it was the input buffer at (19.143, 0.81) um, fed over too few M6 pin shapes. These are port buffers, not cells of the CAM columns.
- The power of the CAM columns, the entry array and the clock buffers has not been separated. The sign-off power check gives every instance, but no run has summed them by group.

Views
-----

The views are built under ``build/`` and are not committed. ``make views`` builds both levels' hand-off folders, ``build/sanya_tile/handoff`` and ``build/sanya_rs/handoff``, each with the GDS, the abstract, one Liberty file per corner, the netlist, the SPEF and the SDC of both modes. Each Liberty file is written in a session with one corner loaded, from the functional SDC without driving cells and with ``scan_en`` free, so that it also holds the scan arcs.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - target and file
     - built from
   * - tile
     - GDS, netlist, DEF, SPEF
     - ``make tile``: ``build/sanya_tile/6_final.gds``, ``6_final.v``, ``6_final.def``, ``6_final.spef``
     - run T7, commit f139ca1
   * - tile
     - LEF and Liberty, SS, TT and FF
     - ``make tile-views``: ``build/sanya_tile/views/``
     - run T7
   * - top
     - GDS, netlist, DEF, SPEF
     - ``make top``: ``build/sanya_rs/6_final.gds``, ``6_final.v``, ``6_final.def``, ``6_final.spef``
     - run P13b, commit 69d6888, on the tile views of T7
   * - top
     - LEF and Liberty, SS, TT and FF
     - ``make top-views``: ``build/sanya_rs/views/``
     - run P13b, commit 3978063
   * - top
     - bump pattern
     - ``make top-bumps``: ``build/sanya_rs/bumps.toml``
     - floorplan of P6 to P14, equal to ``signoff/sanya_rs.bumps.toml``
   * - both
     - SDC by mode
     - ``constraints/NAME.func.sdc``, ``constraints/NAME.shift.sdc``
     - the checkout
   * - both
     - SPEF per corner
     - the sign-off run's ``build/signoff/NAME/parasitics/``
     - T7 sign-off run

The flow writes one SPEF per level, from one extraction with the kit's rules, which serves both corners. The top's views come from a database whose detailed route is unfinished (P13b), so they hold its timing, not a signed-off one.
