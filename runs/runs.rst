Runs
====

Each row names the commit of the run's inputs. The early runs were made while the flow scripts were still being written, and their rows say so: "flow before 7a60ffe" means the RTL of the named commit with flow scripts that first landed in 7a60ffe. The tile ran at 8 threads and the top at 4. Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5% derates and the 33 ps and 8 ps uncertainties. "Sign-off" figures come from ``signoff run`` on the final database; the others are the flow's own reports at the end of the stage.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
   * - T1
     - tile, 24 entries
     - 256ec79, flow before 7a60ffe
     - global route
     - -3.5
     - -6.4
     - 15.1
     - 0
     - not run
     - 3,274 cells
   * - T2
     - tile, 24 entries
     - 256ec79, flow before 7a60ffe
     - GDS, sign-off
     - -22.9
     - -132.7
     - 13.6
     - 0
     - 0 judged
     - 3,328 cells, 6,723 die
   * - T3
     - tile, 27 entries
     - RTL and flow before 7a60ffe
     - GDS, sign-off
     - -20.4
     - -151.4
     - 12.5
     - 0
     - 0 judged
     - 3,706 cells, 7,409 die
   * - T4
     - tile, 27 entries
     - 7a60ffe
     - GDS, sign-off
     - -14.3
     - -42.2
     - 7.9
     - 0
     - 0 judged
     - 3,673 cells, 7,409 die
   * - T5
     - tile, 27 entries
     - 6955894
     - GDS, sign-off
     - +9.7
     - 0
     - +7.6
     - 0
     - 0 judged
     - 3,682 cells, 7,409 die
   * - P1
     - top
     - 256ec79, flow before 7a60ffe
     - placement
     - -382.9
     - -67,301
     - -10.6
     - not run
     - not run
     - 7,913 cells
   * - P2
     - top
     - RTL and flow before 7a60ffe
     - placement
     - -163.7
     - -11,287
     - -10.9
     - not run
     - not run
     - 5,813 cells
   * - P3
     - top
     - RTL after 7a60ffe, uncommitted D1 work
     - placement
     - -199.5
     - -106,308
     - -10.6
     - 409,784 at a trial global route
     - not run
     - 5,921 cells, 100,231 die
   * - P4
     - top
     - f6e056e
     - placement
     - -202.6
     - -90,138
     - -8.3
     - not run
     - not run
     - 6,034 cells, 107,775 die
   * - P5
     - top
     - e1f6bec (placement), 970c4ac (tree)
     - clock tree; trial global route
     - -238.0
     - -122,455
     - -129.3
     - 409,834
     - not run
     - 7,731 cells, 107,775 die
   * - P5b
     - top, trial
     - e1f6bec with two flow changes, see P5
     - placement
     - -233.0
     - -19,244
     - before the tree
     - not run
     - not run
     - 6,614 cells, 107,775 die
   * - P5c
     - top, trial
     - netlist of P5, west block of 72 um
     - placement; trial global route
     - -270.7
     - -91,548
     - before the tree
     - 157,130
     - not run
     - 7,357 cells, 119,393 die
   * - P5d
     - top, trial
     - netlist of P5, west block of 110 um, spread pins, 8812c85
     - placement; trial global route
     - -189.3
     - -22,644
     - before the tree
     - 103,854
     - not run
     - 6,628 cells, 125,551 die
   * - P6
     - top, first full pass
     - 16610fd (placement and tree), 1cb88a0 (route stopped after global routing, final), GDS of the commit after 1cb88a0
     - global route; final database and GDS without signal wires; sign-off run in parts
     - -313.9 after the tree, -422.7 at global route
     - -130,930 after the tree
     - -294.5 after the tree
     - 96,676
     - not run (no detailed routing)
     - 6,722 cells, 125,551 die
   * - P8a
     - top, trial
     - netlist of P5, load-tag registers midway, 7db5026
     - placement; trial global route
     - -242.5
     - -28,792
     - before the tree
     - 99,675
     - not run
     - 6,632 cells, 125,551 die
   * - P8b
     - top, trial
     - as P8a, padding of one site
     - global placement diverged (HPWL 3.1 million um); stopped in setup repair
     - not reached
     - not reached
     - before the tree
     - not run
     - not run
     - not reached
   * - P8c
     - top, trial
     - as P8a, padding of two sites
     - placement; trial global route
     - -182.0
     - -38,410
     - before the tree
     - 79,548; 52,280 with M4 to M7 at 0.1
     - not run
     - 6,959 cells, 125,551 die
   * - P9
     - top, second full pass
     - fbcaa95 (every stage's inputs as in that commit)
     - global route; final database and GDS without signal wires; sign-off run in parts
     - 0.0 placed before the tree; -101.6 after the tree and repair; -329.3 at global route; -138.3 final estimate (reset input)
     - -5,166 final estimate
     - +8.3 final estimate
     - 47,022
     - not run (no detailed routing)
     - 7,960 cells, 125,551 die

Tile
----

T1 and T2: first layout of the 24-entry tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gave 21,561 cells and 2,931 um\ :sup:`2`, close to the plan's 2,900 um\ :sup:`2`. The floorplan script sized the outline from that area by 1.24 / 0.52 at an aspect of 3, and the tile placed at 48% and routed at 51% utilization. Global routing had no overflow. The flow's report after routing read -22.9 ps, and the sign-off run on timing, layout and decks agreed:

::

   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.022924 ns (at least 0), g_entry[0].u_entry.take_snoop_ready[1]$_DFF_P_/QN to issue_opcode[8]$_DFFE_PP_/D; 16 of 3980 endpoints miss
   PASS  drc          3 of 3 items passed
         note: 9096 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed

The worst paths run from the registered write-port snoop of an entry through request, oldest select and the payload mux into the issue registers. Global routing cost about 35 ps against the placement estimate, which the repair after global routing won back, and detailed routing lost it again.

T3: 27 entries
~~~~~~~~~~~~~~

The first synthesis counts at 24, 26, 27 and 28 entries were 21,561, 23,552, 24,044 and 25,299 cells. ``ENTRIES`` was set to 27, nearest the planned 24,000 cells per tile. The outline grew with the area to 7,409 um\ :sup:`2` (the floorplan script derives it), and the timing stayed where it was:

::

   FAIL  slack        fail setup/func/SS: -0.020385 ns (at least 0), g_entry[0].u_entry.take_snoop_ready[1]$_DFF_P_/QN to issue_rob[2]$_DFFE_PP_/D; 21 of 4527 endpoints miss, by 0.1514 ns in all
   FAIL  ir           fail drop/VDD: 1.4413 % (at most 0.4), 10.1 mV at input299 (19.143, 0.81)
                      fail drop/VSS: 1.0737 % (at most 0.4), 7.52 mV at input299 (19.143, 0.54)
   FAIL  electrical   fail slew/func/SS: 15 pins over; worst g_entry[22].u_entry.u_clock_gate.u_icg/SE 0.3261 ns (at most 0.32)
   PASS  bench, gatesim, coverage, mutants, equiv, rtl, drc, lvs, routing, grid, clocks, sdc, constrained, exceptions

Figures from the same run: 10.56 mW on the virus workload at the typical corner, 239 ps of clock latency and 32.8 ps of skew on ``clk``, and 203,800 um of signal wire.

Diagnosis:

- Setup: the same path as T2. The snoop register feeds the request of its entry, and the select and payload mux behind it leave about 20 ps short.
- IR drop: the worst point is an input buffer in the bottom row, next to the south pin edge. The sign-off check feeds each rail only at its five M6 pin shapes, so the drop measures the path from the nearest M6 strap down the M5 straps to the M1 rails of the bottom rows. The tile's grid needs its M6 straps over the whole height as pins and a closer M5 pitch near the south edge.
- Slew: ``scan_en`` reaches all 27 clock gates' test pins and every scan flip-flop. The flow leaves ``scan_en`` untimed in functional mode, so its buffer tree was not repaired for slew at the gates.
- The crossings and structure failures of this run were configuration: the occupancy handshake had no ``[[crossing]]`` entry and the tile's unused ``test_mode`` port was not listed. Both are now in ``signoff/sanya_tile.toml``.

T4: the same RTL through the committed flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile was taken to GDS again from the floorplan, with the flow scripts as committed in 7a60ffe. Its grid has 14 M5 strap pairs at 10.8 um and 5 M6 strap pairs at 10.4 um. After the repair at global routing the setup slack read +29 ps, and detailed routing took it to -14 ps. The sign-off run gave ``SIGNOFF OPEN`` with 23 checks passed:

::

   OPEN  slack        fail setup/func/SS: -0.014283 ns (at least 0), g_entry[0].u_entry.take_snoop_ready[0]$_DFF_P_/QN to g_entry[24].u_entry.ready[2]$_DFF_P_/D; 8 of 4527 endpoints miss, by 0.04219 ns in all
   OPEN  ir           fail drop/VDD: 1.4401 % (at most 0.4), 10.1 mV at input299 (19.143, 0.81)
   OPEN  electrical   fail slew/func/FF: 12 pins over; worst g_entry[21].u_entry.src_tag[23]$_DFF_P_/SE 0.3272 ns (at most 0.32)
   PASS  crossings    4 of 4 items passed
   PASS  drc          3 of 3 items passed
         note: 8591 markers lie in 12 rules that stock blocks break too, and are not judged

The crossings and the unread ``test_mode`` now pass with their entries. The IR drop did not move, which points to the feed at five pin shapes and the path to the bottom rows rather than to the cells' current. The remaining setup paths are the same loop as in T2 and T3. The next steps are a scripted ECO on the routed database for the eight setup endpoints and the ``scan_en`` slew, and M6 pins over the whole strap length with a closer M5 pitch at the south edge for the drop.

T5: M5 straps, 20% slew margin and an SLVT list from the extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid gained M5 straps of 0.216 um every 3.6 um, so that every row reaches an M6 strap over a short M5 run, and repair keeps 20% of the slew and capacitance limits in hand, which covers the ``scan_en`` tree at the fast corner. Routing repair keeps 30 ps of setup in hand (extraction read 28 to 43 ps worse than the global-route estimate in T2 to T4), and a last step moves the cells of paths still under 5 ps to SLVT. The flow read +14.6 ps after the repair at global routing and +9.2 ps after detailed routing and the swaps of 48 cells.

The first sign-off run of this database failed in routing and drc on 13,700 markers (``Min_Area`` on M2 to M5, ``Corner_Spacing`` and ``V1.M2.EN.2``). The final stage had extracted parasitics for the SLVT step on the database that it then wrote, and extraction drops the router's patches. The SLVT list is now made in a stage of its own (``flow/slvt.tcl``) and applied to the routed database as read. The second run gave no marker in routing, and every other check passed, with the four pending rows of T4 now failing only because nothing failed under them. With the rows removed and the figures recorded in ``runs/signoff.csv``, the whole run on the same database (flow of commit 6955894) gave:

::

   SIGNOFF PASS sanya_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    4 of 4 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - T4
     - T5
   * - setup, SS (ps)
     - -14.3
     - +9.7
   * - hold, FF (ps)
     - +7.9
     - +7.6
   * - IR drop, VDD / VSS
     - 1.44% / 1.07%
     - within the 0.4% share
   * - ``scan_en`` slew at FF
     - 327 ps (limit 320)
     - within the limit
   * - cell area (um\ :sup:`2`)
     - 3,673
     - 3,682
   * - virus power, TT (mW)
     - 10.58
     - 10.62

The mutation check of the first T5 run left two survivors (17, ``spine_valid[2]`` stuck at 1 in the write-port snoop, and 19, ``!write_second`` stuck at 1 in entry 9). The bench gained a run for them (``+test=write``, commit de4023f), and the next mutation check of the tile (``--only lock,design,bench,mutants``) left none.

The detailed route took 2 hours 10 minutes at 8 threads, with 10,782 markers after its first pass, most of the time in the stubborn-tile passes. T4's route time was not recorded, so we cannot yet say whether the denser M5 grid caused this.

The top's RTL changed after T5 (e1f6bec), and the tile's bench is the top's bench, so the tile's sign-off run was repeated on the same T5 database with that RTL. It gave the same figures:

::

   SIGNOFF PASS sanya_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top
---

P1 and P2: first placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement of the top missed by 383 ps. Two kinds of path failed: the D1 stage (a D0 tag register through the scoreboard read, affinity, the lane chain and the free count to a credit register, 1,415 ps of arrival against 1,054 ps required) and the spine register to ``tag_out_*``, whose buffers were strung out over the whole die because the top's logic had spread over the spine at 8% utilization. The D1 stage is being restructured in the RTL so that the scoreboard read starts from the pins in the dispatch cycle, and the top's logic is kept to the west end, the centre and the east end of the spine by placement regions. P2 reads -164 ps.

P3: register banks fixed, scoreboard read moved into the dispatch cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement regions made the placer diverge (GPL-0307) or left detailed placement without a legal site (DPL-0036), so the floorplan script now finds three register banks by their connections and fixes them in narrow blocks: the spine bank (90 flip-flops) at the middle of the spine, the lane registers (366) midway along the tiles' lane pins, and the load-tag registers (18) at the east edge. The south row is offset 25 um east of the north row so that the eight tiles land at eight different offsets to the 50 um bump grid. The die is 665.3 um by 150.7 um with a 50.2 um spine, and the tiles sit 9.72 um apart.

The D1 work moved the 256-to-1 scoreboard reads into the dispatch cycle, reading from the pins into registers. The dispatch inputs have only 555 ps outside, and these paths now miss by about 155 ps, while D1 still misses by 170 ps from the lane registers to the take registers. The spine bank in the middle misses both ends: ``tag_out_*`` by about 60 ps and the spine inputs of the western tiles by up to 143 ps. A trial global route with congestion allowed left 409,784 overflow, mostly on M2 to M4 in the middle of the spine around the fixed banks, so the 50 um spine is not confirmed and the 60 um of the plan is the next floorplan.

The top was placed on a trial abstract of the tile written from the tile's placed database, not on the routed tile's views.

P4: the 60 um spine and the west-end region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This run has the RTL of b1cb118, where the same-group check, the spine snoop and the compares with the previous group's clears join the half read of the scoreboard in the dispatch cycle, the 60 um spine of the plan (die 665.3 um by 162.0 um) and a placement region that holds the dispatch-cycle cones, the scoreboard, the credits and the D0 registers in the west 147 um of the spine. Without the region the scoreboard's flip-flops had their median at x = 333 um, the middle of the die. With it they sit in the west end, and no D1 path is among the ten worst of the report, which reach -176.5 ps (P3 missed D1 by 170 ps). The top was placed on a trial abstract of the tile from its placed database.

Two region trials failed before this one. With the region kept through detailed placement, and with a second box beside the south row's first tile, detailed placement ran for over 30 minutes without finishing. The placer had spread the region's cells over the bounding box of its boxes, which took in a tile, and put 4,964 cells inside the tiles. The region is now one box in the spine, and it is released after global placement.

The flow's report after repair reads -202.6 ps. Three kinds of path remain:

::

   dispatch_src2_tag[0] -> u_scoreboard.early_producer[6]    -202.6 ps
   tag_out_value[33] (spine register) -> tag_out_value[33]   -187.9 ps
   scan_en -> gen_tile[7].u_tile (flow only)                 -198.3 ps

Timed from registers only, so that ``scan_en`` drops out, the worst path into each group of endpoints reads:

::

   spine register bus_tag[64] -> gen_tile[7].u_tile/spine_tag[56]   -162.6 ps
   D0 register -> take registers (D1)                              +16.7 ps
   D0 register -> credit registers (D1)                            +42.8 ps
   lane register -> gen_tile[0].u_tile/lane_src1_tag[21]           +31.9 ps
   take register -> gen_tile[7].u_tile/take_lane[3]                +66.2 ps
   gen_tile[0].u_tile -> issue_* port                             +122.0 ps

- The dispatch-cycle read has 462 ps between the pin and the register's setup, and its logic alone takes about 550 ps at SS: the port buffer, the 4-bit column decode (NOR2, AND2), three buffers that fan the column out to 64 AND-OR cells, and the AND-OR of the half table (AO32, OR4, OR4, AO22, OR4). Placement is no longer the cause, so this needs RTL. The candidate is to register the 16 row results of each read in the dispatch cycle (1,152 flip-flops in place of 144) and let D1 pick the row by the tag's upper four bits.
- D1 now meets its budget at placement.
- The spine register bank in the middle of the die reaches neither end in time: ``tag_out_*`` on the east edge, 330 um away, with 358 ps less its clock-to-output, and the spine inputs of the eastern tiles with 320 ps. A copy of the ten bus registers for each half of the spine, each loaded from the same inputs and placed nearer its loads, is the candidate.
- ``scan_en`` is left free in the flow so that hold repair covers the chains, and its setup arcs into the tiles are then timed at the functional clock. Sign-off holds it by case analysis in the functional mode and times it at 100 MHz in shift mode, so these paths only cost repair time here.

P5: registered row reads, two spine banks, the tile's own views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of e1f6bec answers review rows 16 and 17. Each scoreboard read registers its column of all 16 rows and the decoded row in the dispatch cycle, and D1 picks the row. The spine register is two banks, fixed at x = 187.8 um (tiles 0 to 3 and the scoreboard) and x = 534.3 um (tiles 4 to 7 and ``tag_out_*``). Synthesis gave 40,881 cells and 3,778 flip-flops. The bench, coverage (100% of 511 lines and 120 branches) and mutants (30 of 30 caught) pass on this RTL.

This is the first top placement on the routed tile's own views instead of the trial abstract. Those views count the tile's 226 ps clock tree into every arc, so until the tree is built the flow gives the tiles' clock pins that insertion delay as a negative ideal latency (``flow/sanya_rs/latency.tcl``). The flow's report after placement:

::

   place: setup WNS -162.0 ps TNS -28938.1 ps (slow), hold WNS -198.7 ps (fast), 54652 cells,
          7365.6 um2, utilization 6.9%, SLVT 15.9%

The utilization counts the tiles' area in the core, which the report leaves out of the cell area. Grouped by start and end, the worst paths from registers read:

::

   take_lane, take_valid -> tiles 0 and 6 (a 520 ps slew)              -162.0 ps
   u_scoreboard.early_row -> u_credit.free_count (D1)                  -158.0 ps
   lane_flags_tag -> tile lane inputs                                  -145.9 ps
   lane_dst_tag -> u_scoreboard.early_producer                         -117.8 ps
   dispatch_src1_tag -> u_scoreboard.early_producer                    -105.7 ps

- The dispatch-cycle read improved from -202.6 ps to -105.7 ps. What remains is the column decode on RVT gates, the fan-out, and the wire from the AND-OR to its register.
- D1 now misses by 158 ps. The row pick costs about 140 ps including a slow OR4, and about 200 ps of wire lies between the scoreboard and the steering logic inside the west-end region, which holds 33,524 cells over 158 um of spine.
- ``lane_dst_tag`` also serves as the scoreboard's pending clear: synthesis merged the two equal registers, so a flip-flop with 33 fF of load feeds both the tiles and the scoreboard.
- The take and lane registers drive their tiles through weak cells with slews up to 520 ps. The electrical repair after global routing fixes slews.
- ``test_mode`` reached all eight tiles unbuffered (1.3 ns of slew), because repair leaves a net under case analysis alone. The flow now lifts the case analysis for its electrical repair (commit 7347d8c), from the routing stage on in this run.

Clock tree trials on this placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first tree showed -750 ps at the tiles' spine inputs: the ideal latency set before the tree stayed on the tile clock pins in the same session. It is now lifted once the tree exists (commit 1aad649). With that fixed, trees built by the flow's clock tree step and timed without repair gave:

.. list-table::
   :header-rows: 1

   * - setting
     - registers, 5% to 95%
     - tile clock pins
     - earliest and latest register
     - WNS
   * - default, with level balancing
     - not listed
     - not listed
     - 401 and 935 ps
     - -200.0 ps
   * - clusters of 20 sinks within 30 um
     - 647 to 740 ps
     - 437 to 488 ps
     - 379 and 971 ps
     - -228.6 ps
   * - no obstruction awareness
     - 673 to 756 ps
     - 444 to 495 ps
     - 401 and 935 ps
     - -199.1 ps
   * - buffers every 80 um
     - 604 to 680 ps
     - 371 to 478 ps
     - 337 and 843 ps
     - -231.2 ps

The tiles' clock pins arrive their 226 ps insertion delay ahead of the registers, as the tree builder intends. The fixed register banks at the ends of the spine are the outliers: the east bank and the load-tag registers are clocked up to 200 ps after the bulk, and the west bank about 250 ps before it. The worst path in every trial was D1 (``early_row`` to ``free_count``), not a clock effect. The flow builds the tree with buffers every 80 um.

Clock tree stage and a trial global route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Setup repair after the tree ran for over 25 minutes on the worst tenth of 1,649 violating endpoints without finishing its first pass, and was stopped. The top's setup misses need RTL (review row 18), so the top now repairs only hold after the tree (commit 970c4ac). Hold repair put in 3,377 buffers and left the load-tag registers at the east edge, which the tree clocks about 200 ps late, at -136 ps:

::

   cts: setup WNS -238.0 ps TNS -122455.1 ps (slow), hold WNS -129.3 ps (fast), 58777 cells,
        7731.0 um2, utilization 7.2%, SLVT 14.9%

The routing stage's global route did not converge: after 35 minutes it was in its ninth of 50 extra iterations, at about three minutes each, and it was stopped. Trial global routes of the tree's database, with the extra iterations switched off and congestion allowed, give the overflow:

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - M2 (H)
     - M3 (V)
     - M4 (H)
     - M5 (V)
     - M6 (H)
     - M7 (V)
     - total overflow
   * - 0.25, the flow's
     - 63.6%, 200,300
     - 20.5%, 2,155
     - 57.3%, 163,211
     - 19.9%, 3,989
     - 41.1%, 40,042
     - 4.9%, 137
     - 409,834
   * - 0.10
     - 52.9%, 146,401
     - 18.6%, 1,840
     - 51.5%, 131,619
     - 17.2%, 3,252
     - 33.0%, 28,990
     - 2.1%, 12
     - 312,114

Each cell gives the layer's usage and its overflow. The horizontal layers are full and the vertical ones nearly idle. Of the overflow in the congestion report, 75% lies between x = 50 and 150 um, in the west-end region, where the scoreboard and steering fill a strip 60 um tall and 158 um long, so nearly every net there runs east-west. P3, with a 50 um spine and no region, gave almost the same total (409,784), so a taller spine alone does not cure it. Review row 19 has the consequence for the floorplan. The top was not routed in this session.

Trial P5b: kept pending registers and a denser region
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A placement of the same RTL tried two changes at once: synthesis kept the scoreboard's pending registers apart from the lane registers (``setattr -set keep 1`` on ``u_scoreboard.pending_*`` flip-flops, as for the spine banks), and the west-end region was filled to 55% instead of 45%, which shortened it from 158.5 um to 129.6 um. The report after placement reads -233.0 ps and -19,244 ps.

- The ``lane_dst_tag`` group is gone, and the dispatch-cycle read improves to -94.3 ps (ready) and -69.4 ps (producer).
- D1 gets worse: ``early_row`` to ``take_lane`` -233.0 ps, to ``free_count`` -201.4 ps.

Neither change is in the flow of record. The kept pending registers are worth taking into the next synthesis. The denser region is not.

Trial P5c: a west block of the full die height
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The netlist of P5 was placed again with the tile columns moved 72 um east (``TOP_WEST_BLOCK = 72``, die 737.0 um by 162.0 um) and the region made a block of the die's full height west of the tiles, 76.6 um wide, which its cells fill to 35%. The dispatch pins stayed on the spine's 58 um of the west edge. A global route of each placed database, with extra iterations switched off and congestion allowed, gives:

.. list-table::
   :header-rows: 1

   * - run
     - M2 (H)
     - M4 (H)
     - M6 (H)
     - M3, M5, M7 (V)
     - total overflow
     - setup after placement
   * - P5, region in the spine
     - 63.2%, 192,431
     - 55.8%, 156,144
     - 40.9%, 38,549
     - 20.1%, 20.0%, 4.7%
     - 392,708
     - -162.0 ps
   * - P5c, west block
     - 51.7%, 62,993
     - 44.3%, 56,621
     - 33.6%, 14,706
     - 21.0%, 21.5%, 8.6%
     - 157,130
     - -270.7 ps
   * - P5d, wider block, pins spread
     - 43.5%, 20,755
     - 37.4%, 41,511
     - 23.7%, 5,931
     - 17.6%, 19.8%, 8.3%
     - 103,854
     - -189.3 ps

The block takes 60% of the overflow away, and what is left still lies in it (78% between x = 0 and 100 um). Timing gets worse, because the dispatch-cycle cones now spread over the block's full height while the pins stay in its middle (worst path into ``u_scoreboard.early_producer``). A second trial, P5d, widened the block to 110 um (die 775.0 um by 162.0 um, the region filled to 23%) and spread the 438 west pins over 140 um of the edge (``TOP_WEST_PIN_SPREAD = 2.4``, commit 8812c85). Setup came back to -189.3 ps with a lower TNS than P5 (-22,644 ps against -28,938 ps), and the overflow fell to 103,854, now with some on M3 (23,693) next to the spread pins. Two thirds of what the congestion report lists lies between x = 50 and 100 um, in the block. None of the three floorplans routes. The scoreboard's wiring, 18 reads over a table of 256 entries with four bits each, needs a still wider block or a read structure with less wire, which review row 19 records. The option stays in the flow at 0.

Trials E and F: spreading the west block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A map of P5d's placement in bins of 10 by 20 um shows why the block still overflows: its cells fill the east half of the block (x = 60 to 115 um) to 55-83% of the row area, and the west half is empty. The nets in the overflowing gcells are the buffer trees of the scoreboard's fan-outs, each table bit to 18 reads and each column decode to 64 row multiplexers. The trials below, all on the netlist of P5 with the tile's views, try to spread these cells.

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan and placement
     - setup after placement
     - overflow at a trial global route
   * - E1
     - block 110 um, global density 0.35
     - -828 ps before setup repair, HPWL 60% above P5d; stopped
     - not run
   * - E2
     - block 110 um, global density 0.28
     - global placement diverged (GPL-0307)
     - not run
   * - E3
     - no block, region in the spine filled to 30%, global density 0.30
     - global placement did not converge (overflow 0.73 after 850 iterations); stopped
     - not run
   * - F1
     - block 110 um, routability-driven global placement (``TOP_ROUTABILITY = 1``)
     - -210.2 ps, TNS -21,315 ps
     - 92,724 (M2 20,571, M4 39,981)
   * - F2
     - block 110 um, a quarter of the block blocked by upright stripes during global placement (``TOP_REGION_RESERVE = 0.25``)
     - -169.2 ps after repair, -469.0 ps after the wirelength improver
     - 194,240
   * - F3
     - block 140 um, 40% reserve stripes
     - -152.8 ps after repair, -455.5 ps after the wirelength improver
     - 145,402
   * - G1
     - F3 without the wirelength improver
     - -152.3 ps, TNS -102,701 ps
     - 465,758
   * - G2
     - F2 without the wirelength improver
     - -170.1 ps, TNS -127,988 ps
     - 620,054

- A lower global density spreads every cell of the top, the spine's too, and global placement either diverges or lengthens the wires by 60%.
- Routability-driven placement inflated cells by under 2% a round, since its estimate saw the worst 1% of the gcells at only 1.14 times their capacity, and took 11% off the overflow.
- The reserve stripes spread the block's cells during global placement. The flow's wirelength improver (``improve_placement``) then swapped them back together over any distance: it cut the HPWL objective by 25% and took setup from -153 ps to -455 ps. The worst path after it has an OR4 driving 32 fF at a 372 ps slew. Without the improver (commit 18df039, trials G1 and G2) setup stays near its value after repair, but the spread cells need so much more wire that the overflow triples and reaches into the spine (M2 62-73% used). The improver is back in the top's flow.
- Spreading the scoreboard's logic costs more wire than it frees: the best placements remain the compact ones, P5d (103,854) and F1 (92,724). The overflow follows from the amount of wire in the table's reads, which is a matter for the RTL (review row 19).
- Of the overflow that the congestion report lists (52,201 for F1), 15,000 to 31,000 lies in gcells of zero capacity along the tiles' pin edges, where the router reaches the tiles' M5 pins.

P6: first full pass of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist of P5 on the floorplan of P5d (a 110 um west block of the full die height, the west pins spread over 140 um, die 775.0 um by 162.0 um, 125,551 um2), with routability-driven global placement (trial F1). The flow's reports:

::

   place:        setup WNS -210.2 ps TNS -21315.3 ps (slow), hold WNS -198.7 ps (fast), 49167 cells, 6596.6 um2
   cts:          setup WNS -313.9 ps TNS -130929.5 ps (slow), hold WNS -294.5 ps (fast), 49956 cells, 6722.2 um2, SLVT 11.9%
   global_route: setup WNS -422.7 ps TNS -215962.6 ps (slow), hold WNS -189.0 ps (fast)
   global route: overflow 96,676 (M2 22,782, M3 17,391, M4 40,442, M5 6,617, M6 6,720, M7 2,724)

- Timing repair after the tree is left out (``TOP_CTS_REPAIR = 0``). On P5d's placement the hold repair ran for over 90 minutes without printing a second line, and was stopped.
- After the tree the worst setup paths run from the east-edge load-tag registers (x = 772 um) to the west bank and to the snoop registers of the dispatch cycle in the west block, about 700 um away (-313.9 ps). The west block lengthened the die by 110 um, and with it these wires. The worst hold paths end at the same load-tag registers, which the tree clocks about 300 ps after the registers' mean arrival, against ``tag_in_*`` inputs timed from that mean (-294.5 ps).
- The routing stage ran global routing without extra rounds: with overflow left, each failed round dropped one clock net's non-default rule and started again, at two to three minutes a restart. Detailed routing then took 12 minutes and 25 GB for the first 10% of its first iteration and was stopped, since it would not have ended in the session. The flow's first full pass now stops after global routing (``TOP_ROUTE_DETAILED = 0``): the final database and the GDS hold the placement, the tree's cells, the power grid and the tiles, and no signal wires.
- The first GDS of the top put the four mirrored tiles of the south row one tile height too low. The stream writer had resolved the tile's LEF path from the DEF's folder, did not find it, and mirrored a macro without a size. It now gets absolute LEF paths and places every tile again from the DEF, checking that each lands on its DEF corner.

The sign-off run of P6 was made in three parts with ``--only``, each with its own ``--out``, so that they ran side by side: the logic checks (``build/signoff/rs_logic``), the layout and timing checks (``build/signoff/sanya_rs``) and power with IR drop (``build/signoff/rs_power``). Bench, coverage and mutants of the same RTL come from the CI run. DRC and LVS were not run on a layout without signal wires. The results are listed in ``signoff/pending`` and below.

.. list-table:: Sign-off run of P6, in three parts
   :header-rows: 1

   * - check
     - result
   * - lock, design, size
     - pass (synthesis 40,881 cells)
   * - structure, crossings, gate-level simulation, placement, grid, macros, levels
     - every item passed; each check failed only on its row in ``signoff/pending``, written before the run, and the rows are removed
   * - equiv, rtl
     - 2 of 3,936 macro inputs differ: ``gen_tile[0].u_tile/scan_in[0]`` and ``[1]``, which the layout's chains drive from the top's last scan flip-flop where the RTL ties them to the scan ports. The scan stage now puts the top's flip-flops after the tiles (commit a16f53a, trial P7)
   * - routing
     - all 50,823 signal nets open, since there is no detailed routing
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, power, ir
     - not judged: extraction finds no routed net
   * - goals
     - not measured in the layout part, which has no bench; the bench of the same RTL gives 6.000 micro-ops per cycle in the CI run
   * - record
     - no row in ``runs/signoff.csv`` for the top
   * - antenna, frozen, rebuilt, faults
     - not applicable (the kit has no antenna rules; nothing is frozen, rebuilt or listed as a fault)
   * - drc, lvs
     - DRC on the GDS without signal wires was stopped after 30 of 266 windows (30 minutes), which gave 45,733 items: V7.M8.AUX.2 28,983, V2.M3.AUX.2 8,465, V6.M7.AUX.2 2,732, V5.M6.AUX.2 1,321, V4.M5.AUX.2 1,114. The first says that the grid's V7 cuts are not as wide as the 2.0 um M8 straps they join, a fault of the top's grid design. LVS not run

The checks of our own on P6: the scan shift passes through both chains of the top and its tiles (21,437 flip-flops on ``clk``, 337 on ``ring_clk``, no mismatch), the four-state reset check passes, and the SLVT share over both levels is 14.1% of 254,562 placed cells (``make check-sim-top``, ``make slvt-share``). Flat timing and skew across the levels fail on the missing SPEF of the top, and the IR check per instance has no top IR result to read.

Trial P7, the scan order after P6 (commit a16f53a), repeats P6 from the scan stage with the top's flip-flops after the tiles in each chain. Its scan stage stitched both chains after tile 7. It was stopped in placement's setup repair, which had run for over 30 minutes, to leave the machine to the check of this landing, so P6 stays the top's run of record.

Trials P8: the west block's density, the load-tag registers and the ideal latency
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A density map of P6's placement in 10 um bins shows the west block's 33,524 region cells (4,289 um\ :sup:`2`, 23% of the block) packed to 50-60% between x = 50 and 115 um, with the block's west 45 um empty. Of the congestion report's overflow, x = 50 to 100 um holds 35,608 of 52,860 (trial P8a, the same floorplan). An HPWL count of P6's nets by place puts 485,000 um of the top's 1.5 million um in the block, 920,000 um east of it (the lane, spine and issue wires over the tiles) and 94,000 um in nets that cross its edge.

- The load-tag registers are now fixed midway between their east-edge pins and the tile columns' west end, at x = 447 um (commit 7db5026, review row 20).
- Padding keeps free sites beside every cell in global placement and legalization (``TOP_PADDING``). Two sites (P8c) spread the block's cells over x = 30 to 120 um at 30-50%, cut the trial global route's overflow from 99,675 (P8a, no padding) to 79,548, and took M3's share from 16,316 to 5,998; the wire grew by 9% (GR demand 2.90 million against 2.67 million). One site (P8b) made global placement diverge. The flow now pads by two sites.
- On P8c's placement, a global route with 0.1 in place of 0.25 as the adjustment of M4 to M7, which carry no cell pins, ended with 52,280 overflow: M4 36,129, M2 10,509 and under 2,000 on each other layer. The west block's share of the congestion report fell from 18,091 to 5,963, and 17,531 of the 24,780 listed lie in gcells of no capacity along the tiles' pin edges (y = 40 to 50 um and 110 to 120 um). The flow's global routing now uses these adjustments; routability-driven placement keeps 0.25.
- The quick placements used to judge padding at first (non-timing-driven, no repair) gave 346,803 to 359,807 overflow, against about 100,000 for the stage's own placement of the same netlist, so padding was judged on the placement stage itself.

The placement stage's timing of P6 turned out to count each tile's insertion delay twice at the tile inputs. ``flow/sanya_rs/latency.tcl`` gave the tiles' clock pins the view's insertion delay (191 ps) as a negative ideal latency, while OpenSTA already moves an ideal capture at a block by the view's clock tree path ("macro clock tree delay"). P6's worst placed path, ``take_valid[13]`` into tile 6, read -210.2 ps at placement and +47.5 ps on P6's database after the tree. On P6's placement the worst path read -144.6 ps with no latency at the tile pins and -128.5 ps with the insertion as the late latency only (the launch side of a setup check), which is what the flow now sets: ``tile_spine_tag[351]`` from a tile's result into the east spine bank, then the lane registers ``take_lane`` and ``take_valid`` of D1 (-106 to -72 ps, review row 18). At placement, hold at the tiles then reads optimistic; the flow repairs hold only after the tree.

The placement stage ends with slew violations: on P6's placement, setup read -127.5 ps after repair and -210.2 ps after legalization and the wirelength improver, which moves cells over any distance after the repairs, and repair found 1,144 slew violations against the 320 ps limit, up to 715 ps at cells and 1,743 ps at tile pins (``ring_rst_n``), whose views carry no limit. The tree stage now repairs slews and loads again first, with the 320 ps limit on every pin (``TOP_PRE_CTS_REPAIR``). On P6's placement that inserted 2,115 buffers, left no violation, and left setup at -208.4 ps.

The partial DRC of P6 also showed that the tile's grid, which passes the deck, joins its straps with the kit's wide cuts: 0.216 um M5 straps over single 216 x 24 nm V4 cuts and rows of 24 x 288 nm V5 cuts, each as wide as the strap it meets, while the top's 0.12 um M5 and 0.544 um M7 straps took arrays of small cuts. The top's M5 straps are now 0.216 um and its M7 straps 0.288 um, for which pdngen picks the kit's wide V4, V5 and V6 rules (checked on the floorplan of trial GR1, with V6 rows 48 nm apart); the V7 arrays under the M8 straps have no wide rule in the kit (review row 21).

The tree stage's own report of P6 (setup -313.9 ps, hold -294.5 ps) is not what a fresh session reads on the same database with the same constraints: setup -264.5 ps (``scan_out[0]``, then the load-tag paths into the dispatch-cycle snoop at -253.8 ps) and hold -16.7 ps at 633 endpoints, led by the load-tag registers' inputs. The cause in the tree stage's session is not yet found. Hold repair in such a fresh session took 28 seconds and 845 buffers and left +15.0 ps, with setup unchanged, where in the tree stage on P5d's placement it had run for over 90 minutes. The route stage now starts with that hold repair (``TOP_PRE_ROUTE_HOLD``, commit efe12a8).

P9: second full pass of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist of P5 (synthesized again from the same RTL: 40,881 cells) through the flow of commit fbcaa95, at 6 threads: the scan chains after the tiles, the load-tag registers midway, padding of two sites, the setup-correct ideal latency at the tile pins, repair of slews and setup ahead of the tree, hold and setup repair in a fresh session ahead of global routing, global-route adjustments of 0.1 on M4 to M7, and the grid with the kit's wide V4 to V6 cuts. The flow's reports:

::

   place:        setup WNS -143.2 ps TNS -22874.0 ps (slow), hold WNS -9.1 ps (fast), 51108 cells, 6737.1 um2
   pre_cts:      setup WNS 0.0 ps TNS 0.0 ps (slow), hold WNS -9.1 ps (fast), 53993 cells, 7592.2 um2, SLVT 11.3%
   cts:          setup WNS -259.9 ps TNS -277983.4 ps (slow), hold WNS -129.1 ps (fast), 54788 cells, 7717.5 um2
   pre_route:    setup WNS -101.6 ps TNS -86080.0 ps (slow), hold WNS 15.0 ps (fast), 58029 cells, 7960.0 um2, SLVT 14.1%
   global_route: setup WNS -329.3 ps TNS -143794.9 ps (slow), hold WNS -35.6 ps (fast)
   global route: overflow 47,022 (M2 21,972, M4 18,248, M6 5,484, M3 834, M5 327, M7 157)
   final:        setup WNS -138.3 ps TNS -5165.5 ps (slow), hold WNS 8.3 ps (fast), placement estimates in a fresh session

- Placed timing before the tree, with scan flip-flops, clock gates, the 5% derates and the uncertainties, is 0.0 ps at the slow corner after the repair ahead of the tree (TNS 0). The placement stage itself ends at -143.2 ps, after its wirelength improver; its setup repair had reached +0.0 ps.
- The route stage repaired hold with 3,169 buffers (1,336 endpoints), then setup from the tree stage's view, then hold again with 2 buffers.
- The final stage's estimate is led by ``rst_n`` into the core reset synchronizer (-138.3 ps, a recovery check), through four of the hold buffers that the repair put on the input, and then by tile 7's results into the dispatch-cycle snoop registers in the west block (-89.3 ps), about 650 um.
- Global routing overflows by 47,022, half of P6's 96,676. The congestion report puts 26,951 of its 47,014 in the spine's bottom 10 um, along the south tiles' pin edge (the lane and spine wires into the south row), 11,934 in the west block, and 5,040 in gcells of no capacity.
- As in P6, the tree and route stages' own sessions read timing differently from a fresh session on the same database: on the tree of P9, the tree stage read -259.9 ps from ``u_core_reset_sync.stage2`` to the scoreboard's table, where a fresh session reads -5.5 ps on that path and -105.8 ps at its worst. The cause is not yet found, and the figures above are each stage's own.
- The first final netlist of P9 gave the structure check two drivers on each ``scan_out`` port: the scan stage moves the port to the end of its chain, and the net that it leaves kept the port's name, which the netlist writer prints as the port. The final stage now renames such nets (commit 20f99ea).

A trial detailed route of P9's first global route (before the route stage was repeated with setup repair), at 6 threads and 28 GB, had reached 40% of its first iteration after about 35 minutes, with 93,280 violations at that point. It was still in that iteration when the machine was shut down, so its end is not known.

