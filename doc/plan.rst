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

The tile is wide and short, about 1:3, at 52% utilization of the routed tile, because the entry array is bound by the wires of the ten tag buses and not by its cells. The core holds the scan netlist's cell area once it has grown by repair and the clock tree:

   core area = scan netlist cell area x growth / 0.52

The plan allowed 8 to 24% of growth (1.24), which gave 6,915 um\ :sup:`2` for the planned 2,900 um\ :sup:`2` of scan netlist. The routed tiles grew less, so the flow takes 1.08 (``TILE_GROWTH``). The floorplan script computes the area from the synthesized netlist with every flip-flop counted as its scan twin, rounds the height to whole row pairs (0.54 um) for an aspect of 3, and rounds the width up to whole steps of 0.432 um, where the sites and the M5 tracks meet. At 27 entries the core is 146.448 um by 49.140 um (7,196.45 um\ :sup:`2`, run T5), which puts the scan netlist at about 7,196 x 0.52 / 1.08 = 3,465 um\ :sup:`2`. With the 0.54 um margin the die is 147.528 um by 50.220 um (7,408.86 um\ :sup:`2`). The routed tile holds 3,681.9 um\ :sup:`2` of cells, about 6% above that scan netlist, and fills 51.5% of its core with the taps (T5).

The die lies 1.1 um\ :sup:`2` under the locked goal of 7,410 um\ :sup:`2`, so the outline has no step in hand: one more 0.432 um of width gives 7,430.6 um\ :sup:`2` and one more row pair 7,488.5 um\ :sup:`2`. A tile that grows must find the area in its cells or in the growth allowance, not in the outline.

All signal pins sit on the long south edge on M5. The tile faces the spine with this edge, and the pins are ordered along it by the data flow: ring, reset, scan and lane inputs at the west end, where the steering logic is, spine tag inputs in the middle, and issue payload and result outputs at the east end, towards the execution ports. The tile routes on M1 to M6.

Top
~~~

The top places two rows of four tiles either side of a horizontal spine, with channels of at most 10 um between tiles. The north row is placed R0, so its south-edge pins face the spine. The south row is mirrored (MX), so its pins face north. The top may route only M7 over a tile, and M7 runs vertically, so every east-west wire of the top runs in the spine.

The spine height comes from its wire count. The six lanes carry 61 bits each (366 wires) from the west end to every tile, the tile result buses and the ten spine buses take about 160, and the credits, takes and ring about 100. The issue payload (56 bits per port) runs east from each tile, so the count grows towards the east end, where about 450 payload bits and the 72 ``tag_out_*`` bits join the lanes and tags: about 1,050 wires cross a cut there. The horizontal layers for long wires are M4 (48 nm pitch) and M6 (64 nm pitch). A spine of height *h* um holds *h* / 0.048 + *h* / 0.064 tracks, of which the grid takes about a fifth. At 50 um that is about 1,460 free tracks, or 72% used at the east end. At 60 um it is about 1,750, or 60%, which meets the plan's aim of keeping M4 and M6 under 60% after the grid. We therefore plan 60 um, which the floorplan rounds up to 112 rows (60.48 um). The global route of run P11 confirms it: it ends without overflow, with M4 36.1% and M6 20.0% used over the whole die.

- West end: dispatch input registers, scoreboard (about 75 um of spine), steering, credits, ring controller.
- Spine: the two spine register banks, one per half, and the lane drivers midway along the lane pins.

The 60 um spine holds the long wires, but not the west-end logic. In run P5 the scoreboard and steering took about 33,500 cells in a strip 158 um long, and global routing overflowed by 409,834 on the horizontal layers while the vertical ones stayed under 21% used (review row 19). The floorplan therefore has a west block of the full die height, 110 um wide, west of the tile columns, which holds that logic, with the west pins spread over 140 um of its edge (``TOP_WEST_BLOCK``, ``TOP_WEST_PIN_SPREAD``). The die is then 775.0 um by 162.0 um. Its width is the 10 um west margin and the 110 um block, rounded up to 0.432 um steps (120.096 um), the south row's offset of 25.056 um, three column pitches of 157.248 um (a tile and a 9.72 um channel, rounded down to 0.432 um steps), the last tile's 147.528 um and the east margin of 10.368 um, 774.792 um in all, which rounds up to 775.008 um. Its height is two tile rows of 50.22 um, the 60.48 um spine and two margins of 0.54 um, 162.000 um. The die area of 125,551 um\ :sup:`2` lies 3.4% under the locked goal of 130,000 um\ :sup:`2`. With routability-driven placement this leaves 96,676 overflow at global route (run P6), still too much to route. Lower density and blocked stripes lengthened the wires more than they freed tracks (trials E1 to G2). Padding of two sites beside each cell spreads the block's cells over its width, and global-route adjustments of 0.1 on M4 to M7 leave 52,280 trial overflow, most of it along the tiles' pin edges (trials P8a to P8c, review row 19). The longer die also stretched the path from the load-tag registers, which stood at the east edge, to the dispatch-cycle snoop in the west block to about 700 um, so they now stand midway along the spine (review row 20).
- East end: the ``tag_out_*`` and ``issue_*`` drivers. The load-tag input registers stand midway along the spine (review row 20).

Power grid
----------

- Tile: M1 rails with M2 followpins, M5 and M6 straps, and the supply pins on M6. The ten tag buses (90 wires) cross the entry array east-west on M4 and M6. Each gap between two M6 strap pairs is to carry all 90 with M6 at most 60% used, so it needs 150 free tracks, and a pair of 0.288 um straps with its spacings takes 13 tracks of 0.064 um. The pitch is therefore (150 + 13) x 0.064 = 10.432 um, and the grid takes 8% of M6, where the stock 5.4 um pitch would take 15%. The tile's own drop lies in the rails and via stacks between a cell and its nearest M5 strap, so the M5 pitch sets it: pairs of 0.216 um every 3.6 um were chosen on the routed tile (runs T4 and T5).
- Top: M7 straps drop onto the tiles' M6 pins and into the spine's grid. M8 and M9 carry power only. VDD and VSS bumps sit in a checkerboard on a 50 um grid over the whole outline, each a 25 um square feeding the M9 straps under it. Each tile instance lands at a different offset to that grid.

The target is 3% of VDD per rail at 1.25 times the virus power. Static drop scales with current, so at the virus power itself the two levels must stay within 3% / 1.25 = 2.4% together. The tile is fed over its own M6 straps from M7 straps every few microns, and its own drop is small, so the top gets 2.0% and the tile 0.4%. With the checkerboard each rail's bumps are 70.7 um apart, and at 1.0 to 1.4 W/mm\ :sup:`2` the top lands near its share, so the bump feed and the M8 and M9 straps are sized from the first power run. At the 0.7 V of the typical corner, at which the power is taken, the tile's share is 2.8 mV and the top's 14 mV. The drops measured per rail and per instance, and what the runs show of the hot spots under the virus, are in ``integration.rst``.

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

For the issue outputs, 1,111 - 445 - 33 = 633 ps are left inside the block. The tile takes 150 ps from its clock pin and the spine 330 ps, so about 150 ps remain for skew and derate. In the die of 775 um the payload of tile 0, whose issue pins stand about 250 um from the west edge, runs about 520 um to the east edge, which needs repeaters every 60 to 80 um on M4 or M6 to stay within the 330 ps.

The other budgets follow in the same way:

- Dispatch inputs leave 1,078 - 555 = 523 ps, about 460 ps once the pin's buffer and the register's setup are taken (review row 16). The D0 registers therefore stand next to the pins.
- Credits leave 1,078 - 500 = 578 ps for the credit registers' clock to output and the wire to the west edge.
- Load tags leave 1,078 - 720 = 358 ps to the load-tag registers, less setup, so these registers stand midway along the spine and not beside the far end of the die (review row 20).
- Inside the tile, the 320 ps outside and 580 ps inside of the spine and D1 paths add up to 900 ps, and the remaining 178 ps cover the skew between the levels and the derate. The tile's SDC puts 1,111 - 33 - 150 = 928 ps outside its issue and result outputs.
- The ring ports get half the 5 ns ring period, 2,500 ps each way. In shift mode every port gets half the 10 ns period, 5,000 ps.

Scoreboard row slices
---------------------

Run P11's first detailed-route iteration left 87,012 violations, 92% of them in the west block, whose nets carry about 50 um of placed wire per um\ :sup:`2` against the tile's 19. Seven tenths of that wire is in the placement's buffer trees on the scoreboard's read distribution: each of the 1,024 table bits (the next state of 256 ready bits and 768 producer bits) drives 18 read AND-ORs, and each of the 288 column selects (18 reads x 16 columns) drives 64 of them, and the placer puts those cells with no structure, so every table bit's net spans the block. A wider block spreads the same nets further (P12). The table is therefore built and placed as 16 row slices.

- ``sanya_rs_scoreboard_row``, one instance per table row *h* (``g_row[h].u_row``), holds the row's 16 ready bits and 48 producer bits with their next state (the decoded sets of the ten buses and the pending clears of the six lanes for that row), the AND-OR of 16 of all 18 reads for that row on the row's next state (ready and the three producer bits), and the row's D0 read registers: the 72 results and the 18 decoded row bits. In D1 it ANDs each read's registered row bit with that read's four registered results, so that each slice gives 72 terms.
- The parent ``sanya_rs_scoreboard`` keeps the read decode into rows and columns, the clear compares of the dispatch cycle and their registers, the kept clears, the pending registers, the set and clear decode, and D1's OR of the 16 slices' terms, pair match and result.
- The behaviour at the ports is unchanged cycle by cycle, and so are the flip-flops: 16 slices of 154 (2,464) and 180 in the parent, 2,644 as before. The specification and the model do not change. The bench, coverage, mutants and the sign-off equivalence run again on the new RTL.
- The floorplan stage fixes each slice's 154 flip-flops by query in a band of the west block, 16 bands of about 10 um stacked over the die's height beside the west dispatch pins, each band's flip-flops in the same order (table bits column by column, read registers read by read), so that the slice's AND-ORs are placed between them and each column's and read's nets run straight across the bands. Each table bit's net then stays inside its band. The nets that cross the array are the 288 column selects, the set and clear decode (160 row and 160 column lines of the sets, 96 and 96 of the clears), the 18 pending producer bits, and the slices' 1,152 D1 terms (72 a slice), for about 330,000 to 490,000 um of wire, or 25 to 35 um per um\ :sup:`2` over the block (review row 25).
- The change is judged at placement and global route by the west block's placed wire per um\ :sup:`2` (``scripts/wire_density.tcl``, the half perimeter of the nets whose pins all lie west of the tiles), with the dispatch-cycle and D1 slack beside it. A detailed route is started only when the figure is near the tile's (19.6 um per um\ :sup:`2` on run T7's placement, below 30 at most) and global routing ends without overflow.

Runs P13a to P13c measured it (``runs/runs.rst``, P13). The slices hold together, each slice's AND-ORs within its band, and global routing of P13b ends without overflow after 3 extra rounds. But the block's wire fell only from about 613,000 um to 552,000 um, and the cells still crowd about 80 um of the block's width at 43 um of wire per um\ :sup:`2`, so the first detailed-route iteration leaves 79,812 violations (P11: 87,012), nearly all where the cells stand. Spreading the block by padding diverged (P13c). The read distribution needs a structure with less wire, which we have not found yet: the slices are the first step, and the next is to place each slice's AND-OR cones between its table bits and read registers as a regular array, or to reduce the table's fan-out in the architecture.

Sizes
-----

The requirements estimate about 24,000 cells per tile and 17,000 at the top, so about 41,000 unique and 209,000 placed. The first plan kept the tile and raised the top to about 28,000, because the scoreboard's 72 selections of 256 to 1 alone take about 20,000.

``ENTRIES`` was set from the first synthesis to come nearest 24,000 tile cells, within 16 to 32. The counts at 24, 26, 27 and 28 entries were 21,561, 23,552, 24,044 and 25,299 cells (T3), so the tile has 27 entries and 24,044 cells, and 25,575 placed and routed (T6).

Synthesis of the frozen RTL gives 40,881 cells with 3,778 flip-flops (P5), and the placed and routed top has 55,958 (P11). The planned size of the top is therefore about 41,000 cells from synthesis and 56,000 placed, which makes the block about 65,000 unique cells and 261,000 placed (260,558 in T6 and P11). The cells above the first plan's 28,000 go to function that the specification needs at 0.9 GHz, and to repair:

- The scoreboard read starts from the pins in the dispatch cycle. Each of the 72 selections takes its column of all 16 rows of the table's next state, and the dispatch cycle registers the 16 results with the decoded row, so D1 only picks the row. The read registers grow from 144 to 1,440 (review row 16).
- The dispatch cycle also makes, from the pins, the same-group check (45 compares of a source with an earlier lane's destination), the snoop of the ten spine buses for the 18 sources (180 compares) and the compares of the 18 sources with the six clears of the previous group (108 compares), so that D1 takes each of them from a register.
- The spine register is two banks of 90 flip-flops, one for each half of the die (review row 17).
- Placement, with its repair, brings the top from 40,881 to 50,228 cells, and the slew repair, the clock tree and the hold repair (1,497 buffers) to 55,958 (P11).

No function was added to reach a size, and none was left out to save one. A count by module of the top's netlist has not been made.

Verification
------------

- ``interface.rst`` is the specification, and ``model/sanya_model.sv`` is its cycle-accurate model on both clocks.
- The top-level bench drives the design and the model with the same inputs and compares every output every cycle. Its own checks, independent of the model, cover issue exactly once, source order, the fixed latencies and the rules for rename. One run is the virus: every tile kept full, six micro-ops dispatched and issued every cycle, and complementary tags alternating on the buses. It prints ``FIGURE uops_per_cycle`` and gives the activity for power.
- The sign-off command checks the bench on the RTL and on the netlists, coverage and mutants, equivalence, crossings, timing in both modes at both corners, the layout, the grid and the static IR drop, and DRC and LVS. Own scripts cover scan shift through every chain, the four-state reset check, flat timing across the levels, skew, IR per tile instance, the SLVT share and the floorplan and scan rules.

RTL freeze
----------

The RTL is frozen at commit e1f6bec, the RTL of runs P5 to P11, with the tile at 27 entries. The tile meets timing with it, and the top's remaining misses in run P11 lie on the layout: the worst dispatch-cycle path spends 346 ps in one AO32 cell behind a 663 ps input slew on a 97-load net, since nothing is repaired on the routed wires and the detailed route is unfinished. From here on an RTL change needs a reason from a report, a review row or a failing test, and the change gets the bench, coverage and mutants again. Review row 18 (D1) is the candidate if it still misses once the top routes clean. The first change after the freeze is the scoreboard's row slices (commit 28c3050), whose reason is the west block's routing in runs P11 and P12; it keeps the behaviour at the ports, and the bench, coverage, mutants and equivalence ran again on it (runs, P13).
