Sanya-RS integration notes
==========================

``sanya_rs`` is placed once per core, with rename on its west edge and the execution units on its east edge. It contains eight hardened instances of ``sanya_tile`` in two rows of four, either side of a horizontal spine, and the top's logic in a west block and along the spine. The ports, their timing and the ring registers are specified in the Sanya-RS interface, and the sizes used below are derived in the Sanya-RS plan. Each figure names the run that made it, as listed in Runs.

The block is not signed off. The tile is signed off, and the top's open items are listed in ``signoff/pending``. The tile's figures below come from run R2 and the top's from run R4, which laid out the top again on R2's tile, except where a row names another run. Those of the top's timing, clocks and IR come from a detailed route that is unfinished, and they will change.

Hookup
------

- Rename drives ``dispatch_*`` from registers and keeps to the rules in Sanya-RS interface, Rules for rename, which bound the age of the credit it may use.
- The execution ports take ``issue_*`` without backpressure.
- The load-store unit drives ``tag_in_*`` once for each load return.
- The register ring of the core connects to ``ring_in_*`` and ``ring_out_*``. Hops and latency are given in Sanya-RS interface, Packets.
- ``scan_en`` and ``test_mode`` are held at 0 in functional use.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - tile ``sanya_tile``
     - top ``sanya_rs``
   * - die
     - 147.096 um x 50.220 um, 7,387.16 um\ :sup:`2` (run R2)
     - 775.008 um x 162.000 um, 125,551 um\ :sup:`2` (run R4)
   * - core
     - 146.016 um x 49.140 um, 0.54 um margin
     - 0.54 um margin
   * - signal layers
     - M1 to M6, pins on M5
     - M1 to M7 with only M7 over a tile, pins on M4 and M6
   * - supply
     - VDD and VSS on the M6 straps
     - VDD and VSS on M9, fed by bumps, with M8 and M9 for power only
   * - clock pins
     - ``clk`` and ``ring_clk`` on the south edge, in the middle of the spine tag pins
     - ``clk`` in the middle of the west edge between dispatch lanes 2 and 3, and ``ring_clk`` near its north end

Both outlines are derived in Sanya-RS plan, Floorplan.

Every signal pin of the tile is on its south edge, on M5 tracks (0.048 um pitch). The pins are 0.024 um by 0.192 um, at least 2 um from the corners and clear of the M5 straps. From west to east they are:

- the ring, ``ring_enable``, the resets, scan and the takes
- the six steered lanes, with the six copies of each bit side by side
- the nine spine tag buses, with the two clocks among them
- ``result_*`` and ``issue_*`` at the east end

The pins of the top sit on the west and east edges, on M4 and M6 in turn, clear of the M6 straps. They are 0.192 um long and 0.024 um (M4) or 0.032 um (M6) wide.

.. list-table:: Top pin edges in the floorplan of R2, north to south (``flow/sanya_rs/pins.tcl``)
   :header-rows: 1

   * - edge
     - pins
     - span
   * - west, 438 pins
     - ``scan_in``, ``scan_en``, ``test_mode``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``credit_tile``, dispatch lanes 0 to 2, ``clk``, ``rst_n``, lanes 3 to 5, ``ring_out_*``, ``scan_out``
     - y = 11.0 to 151.0 um, the edge of the west block
   * - east, 546 pins
     - ``issue_*`` of ports 0, 2, 4, 6, ``tag_out_*`` of ports 0, 2, 4, 6, ``tag_in_*``, ``tag_out_*`` of ports 7, 5, 3, 1, ``issue_*`` of ports 7, 5, 3, 1
     - y = 51.8 to 110.2 um, the spine less the tile halo

Tile placement
~~~~~~~~~~~~~~

The floorplan script places tile *t* in column *t*/2, with the even port in the north row (R0) and the odd port in the south row (MX), 25.056 um further east. Both rows then face the spine with their pins. The spine runs from y = 50.76 um to 111.24 um, and cells keep 1.08 um from every tile. The lower-left corner of each instance is given in the table of the next section.

Supply and bumps
----------------

VDD and VSS bumps sit in a checkerboard on a 50 um pitch over the whole die. Each bump is a 25 um square. The first column stands half a bump from the west edge, and the floorplan rounds the die's width up to one bump plus whole pitches, so that the last column ends at the east edge. A change of the tile's width therefore moves only the east margin and never the bumps over the west block. The rows are centred on the die's height. On R4's die of 775.008 um the pattern has 16 columns and 3 rows, 24 VDD and 24 VSS bumps, with the first bump (VDD) at (12.500, 31.000) um. The rows at y = 31 um and 131 um lie over the south and north tile rows, and the row at y = 81 um over the spine. Each bump feeds the three or four M9 straps of its net under it (2.0 um wide, in pairs every 6.4 um). ``make top-bumps`` derives the pattern from the floorplan and fails if it differs from ``signoff/sanya_rs.bumps.toml``, which holds the supply sources for the sign-off of the top.

Below M9 the grid is built as follows:

- Top: M8 like M9, M7 pairs of 0.288 um every 10.8 um and every 5.4 um over a tile, laid out from the middle of each tile so that every instance gets the same M7 straps, M6 pairs every 10.432 um in the spine, and M5 pairs of 0.216 um every 10.8 um.
- Tile: the grid of Sanya-RS plan, Power grid. Its M6 straps are the supply pins, and the top lands its M7 straps on them.

Each tile instance meets the bump grid at a different offset. The table gives the lower-left corner of each instance and the bump centres over it in the tile frame (x from its west edge, y from its pin edge). The bump rows are symmetric about the spine, and every instance therefore has one row of three bumps 19.76 um from its pin edge. The instances differ only along x and in the rail that gets two of the three bumps. The positions are those of R4's floorplan (``flow/sanya_rs/floorplan.tcl`` with the settings of ``flow/sanya_rs.mk``), and no 2 um square holds the offsets of two instances.

.. list-table:: Tile instances against the bump grid
   :header-rows: 1

   * - tile
     - orientation
     - lower-left corner (um)
     - bumps over the tile, x in the tile frame (um)
   * - 0
     - R0
     - (120.096, 111.240)
     - VSS 42.404, VDD 92.404, VSS 142.404
   * - 1
     - MX
     - (145.152, 0.540)
     - VSS 17.348, VDD 67.348, VSS 117.348
   * - 2
     - R0
     - (276.912, 111.240)
     - VDD 35.588, VSS 85.588, VDD 135.588
   * - 3
     - MX
     - (301.968, 0.540)
     - VDD 10.532, VSS 60.532, VDD 110.532
   * - 4
     - R0
     - (433.728, 111.240)
     - VSS 28.772, VDD 78.772, VSS 128.772
   * - 5
     - MX
     - (458.784, 0.540)
     - VSS 3.716, VDD 53.716, VSS 103.716
   * - 6
     - R0
     - (590.544, 111.240)
     - VDD 21.956, VSS 71.956, VDD 121.956
   * - 7
     - MX
     - (615.600, 0.540)
     - VSS 46.900, VDD 96.900, VSS 146.900

Clocks at the ports
-------------------

The port budgets (Sanya-RS interface, Port timing) count from the mean clock arrival at the port registers. The chip must add the latencies below to its own paths to and from the block.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - value
     - run
   * - tile
     - ``clk`` mean arrival at the port registers, clock pin to registers
     - 229.8 ps at SS, 131.6 ps at FF
     - R2, sign-off
   * - tile
     - clock tree path in the timing views
     - 168.5 to 235.3 ps at SS, 103.9 to 133.0 ps at FF (minimum and maximum path, rise and fall)
     - R2 views
   * - tile
     - ``clk`` skew
     - 26.7 ps at the port registers, 40.0 ps across all flip-flops (limit 80 ps)
     - R2, sign-off
   * - top
     - ``clk`` mean arrival at the port registers
     - 778.0 ps at SS, 506.3 ps at FF
     - R4, sign-off
   * - top
     - port skew at the ``clk`` port registers
     - 26.8 ps at SS, 34.1 ps at TT and 40.8 ps at FF (limit 55.6 ps)
     - R4, sign-off
   * - top
     - ``clk`` arrival at the registers of the top and of the tiles
     - 736.8 to 799.1 ps and 725.2 to 804.0 ps at SS, 463.8 to 528.5 ps and 470.3 to 523.1 ps at FF
     - R4, ``make clock-skew``
   * - top
     - ``clk`` skew across the hierarchy
     - 78.8 ps at SS, 64.7 ps at FF (limit 100 ps)
     - R4, ``make clock-skew``
   * - top
     - ``ring_clk`` mean arrival at the port registers
     - 659.8 ps at SS, 423.3 ps at FF
     - R4, sign-off
   * - top
     - ``ring_clk`` skew across the hierarchy
     - 26.6 ps at SS, 28.3 ps at FF (limit 100 ps)
     - R4, ``make clock-skew``

The clock trunk of the top (``flow/sanya_rs/clock.tcl``) carries each clock along the spine with buffers at most 80 um apart, so that buffers make most of the trunk's delay and the routed wire little of it. The taps of both clocks are balanced on the sum of the slow and fast corners. The west block's and the first column's ``clk`` registers hang on a return line from ``clock_spine_5`` (x = 378.1 um) back to x = 53.1 um, and the top's ring sinks on a return line from ``ring_spine_4`` (x = 302.8 um), so that their clock runs through about as much trunk wire as the tiles' does and the skew holds at both corners. The west block's own tree under its tap is built by the stock tree builder and is routed through the block's congestion, and it comes later on the route than on the estimate on which the taps are balanced. Hold from the first column's registers into the block is therefore repaired on the routed database by the flow's ECO stage.

Resets and bring-up
-------------------

Both resets assert asynchronously, and all other registers reset synchronously (Sanya-RS interface, Clocks and resets). The clock of a domain must therefore run while its reset is low. The testbench brings the block up as follows:

#. Run ``clk`` and ``ring_clk``, with ``scan_en`` and ``test_mode`` at 0.
#. Hold ``rst_n`` and ``ring_rst_n`` low together for at least three ring cycles, so that the status copies start from a known state (Sanya-RS interface, Crossings).
#. Release ``ring_rst_n``. The tile enables and the affinity control come up at 1, and the ring accepts packets.
#. Release ``rst_n``, one ring cycle later in the testbench. The block then accepts ``dispatch_*`` and ``tag_in_*``.
#. Wait for ``credit_tile``. Rename may dispatch a type only on the credit of its tiles.

Either reset may be asserted at any time, alone or with the other, and released in either order. What the other domain does meanwhile is given in Sanya-RS interface, Clocks and resets. The ring can read ``core_in_reset`` to see that the core is in reset.

Scan
----

The chains are stitched by the scan stage (``flow/sanya_rs/scan.tcl``) in the order given in Sanya-RS interface, Scan and test.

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
     - 2,214
     - R2 netlist
   * - tile
     - 1
     - ``ring_clk``
     - 40
     - R2 netlist
   * - top with its tiles
     - 0
     - ``clk``
     - 21,445 (8 x 2,214 in the tiles and 3,733 in the top)
     - R4 scan stage
   * - top with its tiles
     - 1
     - ``ring_clk``
     - 364 (8 x 40 in the tiles and 44 in the top)
     - R4 scan stage

The chains shift end to end on the final netlists of R2's tile and R4's top (``make check-sim-tile`` and ``make check-sim-top``, 21,445 and 364 flip-flops at the top). Flat timing across the levels in shift mode meets setup and hold at SS and FF (hold +23.9 ps at SS and +2.1 ps at FF; R4, ``make flat-timing``).

Power virus
-----------

The virus is the testbench run ``+test=virus +seed=1`` of ``tb/sanya_tb.sv``, at 1.111 ns with a rename lag of 2 (its defaults). Both sign-off configurations name it as their power workload (``test=virus,seed=1``). It dispatches a group of six micro-ops in every cycle for 1,500 cycles.

- Lanes 0 and 1 carry loads (latency 0), and lanes 2 to 5 carry single-cycle consumers whose first source is one of the two loads. The port types of the group rotate over four groups, so that every tile receives micro-ops and six issue in every cycle.
- Each load tag returns on ``tag_in_*`` (on the lane of the load) a fixed time after dispatch, 33 cycles at 27 entries. The consumers wait that long in their tiles, which keeps every tile as full as the credit rule allows (at least eight entries free).
- Destination tags are given out in complementary pairs. Each lane slot (a port type and lane parity, or a load lane) takes a tag and then its bitwise complement. The other sources alternate between ``0x55`` and ``0xaa`` and between ``0x33`` and ``0xcc``, and the opcodes between ``0x555`` and ``0xaaa``. The pattern is meant to flip most bits of the dispatch lanes, the issue payload and the tag buses from one value to the next.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - micro-ops issued per cycle, steady state
     - 6.000
     - R2, tile sign-off ``bench`` and top sign-off ``goals``
   * - steady window
     - 73.9 to 1,692.6 ns
     - R2, top sign-off
   * - one tile, TT
     - 10.665 mW, 1.44 W/mm\ :sup:`2` of its die
     - R2, tile sign-off ``power``
   * - whole block, TT
     - 135.16 mW, of which the eight tiles take 85.3 mW, and 1.08 W/mm\ :sup:`2` of the die
     - R4, top sign-off ``power``

The run also prints the average tile occupancy and the ``tag_out_*`` toggles per port and cycle. No run has recorded them yet, and neither figure is measured.

The activity file is not in the repository. ``make signoff`` runs the sign-off command on each level. Its ``power`` check simulates the workload on the final netlist with extracted parasitics and writes the power of every instance under ``build/signoff/NAME/power/``, which ``make ir-instances`` reads. No make target writes the activity on its own.

Static IR drop
--------------

The limit and its split between the levels are derived in Sanya-RS plan, Power grid. The run of the tile alone feeds the tile at its M6 pins. ``make ir-instances`` adds the top's drop at each instance's supply pins to the worst drop of the tile alone, and scales the sum by 1.25.

The same target writes the hand-off table ``doc/ir_drop.rst`` (Static IR drop by instance). It gives, for each rail, every tile instance with the bumps over it and the cells of the top, each with the worst drop, its place and the two shares. It also draws the drop maps of the worst instance and of the top, one per rail (``runs/ir_tile_VDD.png``, ``runs/ir_tile_VSS.png``, ``runs/ir_top_VDD.png`` and ``runs/ir_top_VSS.png``), with their colour scales in the captions of that table. Run on the tile alone (``LEVELS_DESIGN=sanya_tile``), it writes table and maps beside its summary under ``build/checks/levels/sanya_tile/`` and leaves the committed ones alone.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - tile alone, worst rail, virus power
     - 0.27% of 0.7 V (1.90 mV)
     - R2, tile sign-off ``ir``
   * - eight tile instances, VDD and VSS, 1.25 x virus power
     - 1.20% to 1.90% on VDD, 1.26% to 2.01% on VSS
     - R4, ``make ir-instances``
   * - cells of the top, VDD, 1.25 x virus power
     - 1.67%
     - R4, ``make ir-instances``
   * - cells of the top, VDD, virus power
     - 1.34% (9.37 mV) at (223.3, 52.1) um, at the south edge of the spine above tile 1, against the 2% of the top's sign-off
     - R4, top sign-off ``ir``
   * - cells of the top, VSS
     - Not measured on a clean route. The unfinished route shorts VSS to signal nets, which reads 39.2% (274 mV) at the virus power at (226.5, 51.8) um.
     - R4, top sign-off ``ir``

These figures come from a database whose route is unfinished, and they stand until the top routes clean. The committed table and maps were made from the sign-off runs of R2's tile and R4's top.

Hot spots under the virus
~~~~~~~~~~~~~~~~~~~~~~~~~

We expected the CAM columns, the flop-dense entry array and their clock buffers to be the hot spots, with grid added there taking the tracks of the tag buses. The runs show the following.

- The pitch of the tile's M5 straps sets its drop, which sits in the rails and via stacks between a cell and its nearest M5 strap. The M6 pitch was set from the count of tag wires (Sanya-RS plan, Power grid).

  .. list-table::
     :header-rows: 1

     * - M5 straps
       - worst drop, VDD, virus power
       - run
     * - 0.12 um every 10.8 um
       - 1.44%
       - T4
     * - pairs of 0.216 um every 3.6 um
       - 0.29%, within the 0.4% share
       - T5

- The tag buses kept their tracks. The tile routes with no overflow and no DRC marker and meets setup (+15.1 ps in R2). The via stacks under the M5 straps cut 15.5% of the M4 tracks, on which the tag buses cross the entry array, and 12.1% of the M3 tracks (``make tile-grid-tracks`` on the R1 tile). A cut track has a supply shape on its wire every 3.6 um or less, so it carries no long wire.

  .. list-table::
     :header-rows: 1

     * - layer
       - tracks in the core
       - cut by the grid
       - supply shapes on them
     * - M3, vertical
       - 4,068
       - 492 (12.1%)
       - 22,509
     * - M4, horizontal
       - 1,024
       - 159 (15.5%)
       - 13,038

  That leaves 865 whole M4 tracks across the 49.1 um of the core for the 90 tag wires and the other east-west signals.
- The worst drop of the tile lies at input buffers in the bottom row at the pin edge (R1 tile sign-off, virus power). On VDD it is ``input256`` (of ``lane_src1_tag[10]``) at (18.549, 0.81) um with 2.02 mV, and on VSS ``input294`` (of ``lane_src1_tag[45]``) at (21.357, 0.54) um with 1.70 mV. These are port buffers, not cells of the CAM columns.
- The virus power of the tile by kind of cell (``make tile-power-groups`` on the R1 tile sign-off, TT) puts the compare gates and the buffers ahead of the flip-flops and the clock tree. The netlist is flat, so the cells are sorted by cell type and name, not by unit. We have not traced which buffers drive the tag broadcasts, nor whether every XOR gate belongs to a tag compare.

  .. list-table::
     :header-rows: 1

     * - kind
       - cells
       - power (mW)
       - share
     * - XOR and XNOR gates
       - 8,169
       - 3.218
       - 30.3%
     * - repair buffers
       - 3,434
       - 3.454
       - 32.5%
     * - flip-flops
       - 2,250
       - 1.291
       - 12.2%
     * - clock tree and clock gates
       - 627
       - 0.893
       - 8.4%
     * - port buffers
       - 502
       - 0.569
       - 5.4%
     * - other logic
       - 10,593
       - 1.197
       - 11.3%
     * - the tile
       - 25,575 and 32,811 taps and fill
       - 10.621
       - 100%

  The flip-flops and the clock tree take a fifth of the power (20.6%), and the worst drop does not lie among them.

Views
-----

The views are built under ``build/`` and are not committed. ``make views`` builds the hand-off folders of both levels, ``build/sanya_tile/handoff`` and ``build/sanya_rs/handoff``. Each holds the GDS, the abstract, one Liberty file per corner, the netlist, the SPEF and the SDC of both modes. Each Liberty file is written in a session with one corner loaded, from the functional SDC without driving cells and with ``scan_en`` free, so that it also holds the scan arcs.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - target and file
     - built from
   * - tile
     - GDS, netlist, DEF, SPEF
     - ``make tile``, ``build/sanya_tile/6_final.gds``, ``6_final.v``, ``6_final.def``, ``6_final.spef``
     - run R2, commit b3ed6de
   * - tile
     - LEF and Liberty, SS, TT and FF
     - ``make tile-views``, ``build/sanya_tile/views/``
     - run R2
   * - top
     - GDS, netlist, DEF, SPEF
     - ``make top``, ``build/sanya_rs/6_final.gds``, ``6_final.v``, ``6_final.def``, ``6_final.spef``
     - run R4, commit cbaa5b3, on the tile views of R2
   * - top
     - LEF and Liberty, SS, TT and FF
     - ``make top-views``, ``build/sanya_rs/views/``
     - run R4, commit cbaa5b3
   * - top
     - bump pattern
     - ``make top-bumps``, ``build/sanya_rs/bumps.toml``
     - floorplan of R4, equal to ``signoff/sanya_rs.bumps.toml`` of 497ab96
   * - both
     - SDC by mode
     - ``constraints/NAME.func.sdc``, ``constraints/NAME.shift.sdc``
     - the checkout
   * - both
     - SPEF per corner
     - ``build/signoff/NAME/parasitics/`` of the sign-off run
     - R2 sign-off run of the tile, R4 sign-off run of the top

The flow writes one SPEF per level from a single extraction with the PDK rules, and it serves both corners. The views of the top come from a database whose detailed route is unfinished (R4), and they hold its timing, not a signed-off one.

The kit's DRC deck, as the sign-off runs it for ASAP7, reports no M1 to M3 gap at a line end or beside a jog: it drops each spacing marker that an edge of 36 nm or less touches. The project's metal gap deck (``signoff/rules/metal_gaps.drc``) measures gaps under 18 nm at edges of any length on the whole GDS, and the sign-off of both levels runs it. It finds none in the tile's GDS (run R5). The top's GDS holds 5,578, each at a spacing violation of its unfinished route (run R5, ``runs/runs.rst``). A chip-level DRC that runs the kit's deck misses the same gaps unless it adds this measure. Neither deck measures the manual's longer tip-to-side (25 nm), tip-to-tip (27 and 31 nm) and corner (20 nm) rules at short edges.
