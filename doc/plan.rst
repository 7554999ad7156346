Sanya-RS plan
=============

Sanya-RS is the distributed micro-op scheduler of the core. Rename dispatches up to six micro-ops per cycle into it. The top steers each one to one of eight issue-queue tiles, one per execution port, where it waits for its two register sources and its flags source and then issues oldest-first to its port. The block runs at 0.9 GHz in ASAP7 and every array is in flip-flops, with no macros.

The design is two levels. The tile ``sanya_tile`` is hardened once and placed eight times. The top ``sanya_rs`` holds the dispatch registers, the ready scoreboard, the steering and credit logic, the tag spine and the ring controller. What is seen at the ports is specified in ``interface.rst``, and this note says how the design is built to meet it.

Micro-op and tags
-----------------

A tag is an 8-bit physical register number with a valid bit. The core has 256 physical registers, and the flags are renamed into the same file. Each micro-op carries a port type, three sources, a destination, an 8-bit reorder tag, a 12-bit opcode and a 2-bit result latency. Latency 0 marks a load, whose result tag comes back on ``tag_in_*`` and not from the tile.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - work
   * - D0
     - top, west edge
     - dispatch lanes registered at the west end, with the first half of the scoreboard read, the same-group check, the snoop of the ten spine buses and the compares with the clears of the previous group
   * - D1
     - top, west half of the spine
     - end of the scoreboard and producer-tile read for 18 sources, steering, free counts and credits, scoreboard clear
   * - D2
     - spine and tile
     - six lanes broadcast along the spine with two takes per tile; the tile snoops tags and writes two free entries
   * - S
     - tile
     - request, age-matrix select, payload read, local wakeup
   * - I
     - tile to east edge
     - registered payload drives the port

An independent micro-op on the pins in cycle *c* can be selected in *c*\ +3 and is on its port in *c*\ +4. At six micro-ops a cycle in and out, the block sustains 5.4 G micro-ops/s at any entry count. The entry count only sets how long a tile can wait for sources before its credit falls.

Wakeup and select
-----------------

The tile's loop is the critical path and cannot be pipelined. In cycle *N* the age matrix grants the oldest requesting entry, an AND-OR mux reads its destination tag, and the tag is compared with every stored source of the tile. A dependent source is ready at the end of *N* and its micro-op can issue in *N*\ +1. The loop runs from the ready flip-flops through request, select, tag mux and comparators back to the ready flip-flops, all inside one tile. At 24 entries it has 72 stored sources, each with ten comparators.

Between tiles the tag is registered three times: in the tile's result register at the end of *N*, in the spine register of its half of the die at the end of *N*\ +1, and in the ready flip-flops of the other tiles at the end of *N*\ +2. A consumer in another tile therefore issues in *N*\ +3. Load tags take the load-tag register, midway along the spine, in place of the tile's result register and join the same spine banks, so all ten buses leave the spine together.

A tile has one result bus. Micro-ops with two- and three-cycle results reserve a slot in a short pending vector, and select grants the oldest ready entry only if its slot is free. Refusing the grant, instead of picking a younger entry, keeps issue oldest-first and lets the pending slots drain within three cycles.

Tile
----

- Write: up to two micro-ops per cycle into the two lowest free entries, with a write-port snoop of the nine spine inputs and the tile's last three local broadcasts.
- Entry array: ``ENTRIES`` entries in flip-flops, each with three sources (valid, tag, ready), destination, reorder tag, opcode and latency. The fields written only at allocation sit behind one clock gate per entry.
- Age matrix: ``ENTRIES`` x ``ENTRIES`` bits. Writing entry *j* sets row *j* from the valid vector and clears column *j*, so a reused entry never carries a stale order bit.
- Issue payload and result tag: registered at the tile edge.
- Ring node: the tile's enable and its occupancy, on ``ring_clk``. The enable acts at the top only, and the tile accepts every write that is steered to it.

Top
---

- D0 registers and the dispatch-cycle logic in a region at the west end.
- Scoreboard: 256 ready bits and a 3-bit producer tile per register, read by 18 sources, cleared by six destinations and set by ten buses per cycle. The table is 16 rows of 16 columns, and the read starts in the dispatch cycle from the pins. Each source decodes its tag's low four bits into a column and reads that column of all 16 rows of the table's next state with one AND-OR of 16, and D0 registers the 16 results with the decoded row. D1 picks the row, which it can afford because the read arrives there about 80 ps ahead of the D0 tag registers. A clear reaches the table one cycle late. The dispatch cycle also compares each source with the clears of the previous group, so D1 takes that hit from a register and only picks the pending target. The same-group check and the spine snoop are made from the pins in the same way. This logic and its registers are held in a placement region at the west end of the spine, next to the pins, because the 555 ps outside leave it about 460 ps. The first split, two halves of 128 entries, took about 550 ps of logic in run P4 (review row 16).
- Steering: the first source that is not ready names its producer's tile, and the micro-op goes there if that tile serves its type and has room. Otherwise it goes to the tile of the pair with more room. Room counts the earlier lanes of the same group, and a tile takes at most two lanes per cycle.
- Credits: a free count per tile and a registered credit bit at eight free entries. The loop is written out in ``interface.rst``.
- Tag spine: two equal register banks for the ten buses, loaded from the same inputs. The west bank, midway along the spine inputs of tiles 0 to 3, feeds those tiles and the scoreboard. The east bank, midway between tile 4's first spine input and the east edge, feeds tiles 4 to 7 and ``tag_out_*``. The D1 snoop reads the banks' inputs. A single bank at the centre missed the east edge and tile 7 by up to 190 ps in run P4 (review row 17).
- Ring controller: the first ring node, with the affinity control, the synchronized core-in-reset flag and a copy of the credits.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
   * - ``clk``
     - 1.111 ns (0.9 GHz)
     - 10 ns
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns

- Setup uncertainty is 33 ps and hold uncertainty 8 ps, with 5% on-chip variation early and late on cells and nets. Timing is signed off at SS, 0.63 V, 100 C and at FF with minimum RC.
- Each reset asserts asynchronously and leaves through a two-flop synchronizer in its own domain. All other flip-flops use synchronous resets, because the kit's scan flip-flops have no reset pin.
- The crossings are the tile enables and the affinity control (two-flop synchronizers), the credit and occupancy copies (request and acknowledge), the core-in-reset flag and the two resets. Synchronizers and clock gates sit behind the wrappers ``sanya_sync``, ``sanya_status_copy``, ``sanya_reset_sync`` and ``sanya_clock_gate``.
- Full mux scan with the kit's scan flip-flops, one chain per clock domain at each level. The tile chains are concatenated at the top. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` held at 1 by case analysis.

Floorplan
---------

Tile
~~~~

The tile is wide and short, about 1:3, at 52% utilization of the routed tile, because the entry array is bound by the wires of the ten tag buses and not by its cells. Cell area grows 8 to 24% from the scan netlist to routing, so the outline is sized as

   outline area = scan netlist cell area x 1.24 / 0.52

and corrected after the first routed run. For the planned 2,900 um\ :sup:`2` of scan netlist this gives 6,915 um\ :sup:`2`, about 144 um by 48 um. The floorplan script computes the outline from the synthesized netlist's area, so the figure follows the design.

All signal pins sit on the long south edge on M5. The tile faces the spine with this edge, and the pins are ordered along it by the data flow: ring, reset, scan and lane inputs at the west end, where the steering logic is, spine tag inputs in the middle, and issue payload and result outputs at the east end, towards the execution ports. The tile routes on M1 to M6.

Top
~~~

The top places two rows of four tiles either side of a horizontal spine, with channels of at most 10 um between tiles. The north row is placed R0, so its south-edge pins face the spine. The south row is mirrored (MX), so its pins face north. The top may route only M7 over a tile, and M7 runs vertically, so every east-west wire of the top runs in the spine.

The spine height comes from its wire count. The six lanes carry 61 bits each (366 wires) from the west end to every tile, the tile result buses and the ten spine buses take about 160, and the credits, takes and ring about 100. The issue payload (56 bits per port) runs east from each tile, so the count grows towards the east end, where about 450 payload bits and the 72 ``tag_out_*`` bits join the lanes and tags: about 1,050 wires cross a cut there. The horizontal layers for long wires are M4 (48 nm pitch) and M6 (64 nm pitch). A spine of height *h* um holds *h* / 0.048 + *h* / 0.064 tracks, of which the grid takes about a fifth. At 50 um that is about 1,460 free tracks, or 72% used at the east end. At 60 um it is about 1,750, or 60%, which meets the plan's aim of keeping M4 and M6 under 60% after the grid. We therefore plan 60 um and confirm it at global route. With 144 um by 48 um tiles, the die is about 4 x 144 + 3 x 10 = 606 um wide plus margins, and 2 x 48 + 60 = 156 um high plus margins, so about 620 um by 170 um.

- West end: dispatch input registers, scoreboard (about 75 um of spine), steering, credits, ring controller.
- Spine: the two spine register banks, one per half, and the lane drivers midway along the lane pins.

The 60 um spine holds the long wires, but not the west-end logic. In run P5 the scoreboard and steering took about 33,500 cells in a strip 158 um long, and global routing overflowed by 409,834 on the horizontal layers while the vertical ones stayed under 21% used (review row 19). The floorplan therefore has a west block of the full die height, 110 um wide, west of the tile columns, which holds that logic, with the west pins spread over 140 um of its edge (``TOP_WEST_BLOCK``, ``TOP_WEST_PIN_SPREAD``). The die is then 775.0 um by 162.0 um. With routability-driven placement this leaves 96,676 overflow at global route (run P6), still too much to route. Lower density and blocked stripes lengthened the wires more than they freed tracks (trials E1 to G2). Padding of two sites beside each cell spreads the block's cells over its width, and global-route adjustments of 0.1 on M4 to M7 leave 52,280 trial overflow, most of it along the tiles' pin edges (trials P8a to P8c, review row 19). The longer die also stretched the path from the load-tag registers, which stood at the east edge, to the dispatch-cycle snoop in the west block to about 700 um, so they now stand midway along the spine (review row 20).
- East end: the ``tag_out_*`` and ``issue_*`` drivers. The load-tag input registers stand midway along the spine (review row 20).

Power grid
----------

- Tile: M1 rails with M2 followpins, M5 and M6 straps, and the supply pins on M6. The comparator columns need M4 and M6 tracks for the tag buses, so the M6 strap pitch there is set from the bus track count.
- Top: M7 straps drop onto the tiles' M6 pins and into the spine's grid. M8 and M9 carry power only. VDD and VSS bumps sit in a checkerboard on a 50 um grid over the whole outline, each a 25 um square feeding the M9 straps under it. Each tile instance lands at a different offset to that grid.

The target is 3% of VDD per rail at 1.25 times the virus power. Static drop scales with current, so at the virus power itself the two levels must stay within 3% / 1.25 = 2.4% together. The tile is fed over its own M6 straps from M7 straps every few microns, and its own drop is small, so the top gets 2.0% and the tile 0.4%. With the checkerboard each rail's bumps are 70.7 um apart, and at 1.0 to 1.4 W/mm\ :sup:`2` the top lands near its share, so the bump feed and the M8 and M9 straps are sized from the first power run.

Timing budgets
--------------

A register-to-register path has 1,111 - 33 = 1,078 ps after setup uncertainty. Each split below leaves about 100 ps for the clock skew between the levels and about 80 ps for the 5% derate and the scan mux.

.. list-table:: Slow corner, first split
   :header-rows: 1

   * - path
     - budget
   * - ``dispatch_*`` to D0 register
     - 555 ps outside, register next to the pin
   * - ``credit_*``, ``issue_*``, ``tag_out_*``, ``tag_in_*``
     - 500, 445, 720 and 720 ps outside
   * - spine tag register to tile ready flip-flop
     - 320 ps outside the tile, 580 ps inside
   * - D1 register to tile entry write
     - 320 ps outside the tile, 580 ps inside
   * - tile payload register to ``issue_*`` pin
     - 150 ps from the tile clock pin to its output, 330 ps of spine
   * - tile result register to spine register
     - 600 ps outside the tile
   * - spine register to ``tag_out_*`` pin
     - 1,078 - 720 = 358 ps less clock to output

For the issue outputs, 1,111 - 445 - 33 = 633 ps are left inside the block. The tile takes 150 ps from its clock pin and the spine 330 ps, so about 150 ps remain for skew and derate. With a 606 um spine the farthest tile's payload runs about 450 um to the east edge, which needs repeaters every 60 to 80 um on M4 or M6 to stay within the 330 ps.

Sizes
-----

The plan expected about 24,000 cells per tile at 24 entries and about 28,000 at the top, where the scoreboard's 72 selections of 256 to 1 alone take about 20,000. ``ENTRIES`` is set from the first synthesis to come nearest 24,000 tile cells, within 16 to 32, and the top's estimate is corrected from its own first count. The counts are in the README with the run that gave them.

Verification
------------

- ``interface.rst`` is the specification, and ``model/sanya_model.sv`` is its cycle-accurate model on both clocks.
- The top-level bench drives the design and the model with the same inputs and compares every output every cycle. Its own checks, independent of the model, cover issue exactly once, source order, the fixed latencies and the rules for rename. One run is the virus: every tile kept full, six micro-ops dispatched and issued every cycle, and complementary tags alternating on the buses. It prints ``FIGURE uops_per_cycle`` and gives the activity for power.
- The sign-off command checks the bench on the RTL and on the netlists, coverage and mutants, equivalence, crossings, timing in both modes at both corners, the layout, the grid and the static IR drop, and DRC and LVS. Own scripts cover scan shift through every chain, the four-state reset check, flat timing across the levels, skew, IR per tile instance, the SLVT share and the floorplan and scan rules.

RTL freeze
----------

The RTL is frozen at commit e1f6bec, the RTL of runs P5 to P11, with the tile at 27 entries. The tile meets timing with it, and the top's remaining misses in run P11 lie on the layout: the worst dispatch-cycle path spends 346 ps in one AO32 cell behind a 663 ps input slew on a 97-load net, since nothing is repaired on the routed wires and the detailed route is unfinished. From here on an RTL change needs a reason from a report, a review row or a failing test, and the change gets the bench, coverage and mutants again. Review row 18 (D1) is the candidate if it still misses once the top routes clean.
