Sanya-RS plan
=============

Sanya-RS is the distributed micro-op scheduler of the core. Rename dispatches up to six micro-ops per cycle into it. The top steers each one to one of eight issue-queue tiles, one per execution port, where it waits for its two register sources and its flags source and then issues oldest-first to its port. The block runs at 0.9 GHz in ASAP7. All arrays are built from flip-flops, and there are no macros.

We build the design in two levels. The tile ``sanya_tile`` is hardened once and placed eight times. The top ``sanya_rs`` holds the dispatch registers, the ready scoreboard, the steering and credit logic, the tag spine and the ring controller. The ports and registers are specified in the Sanya-RS interface.

Micro-op and tags
-----------------

A tag is a physical register number with a valid bit. The core has 256 physical registers, and the flags are renamed into the same file. Each micro-op carries a port type, three sources, a destination, a reorder tag, an opcode and a result latency, with the widths given in Sanya-RS interface, Ports of sanya_rs. Latency 0 marks a load, whose result tag comes back on ``tag_in_*`` and not from a tile.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - work
   * - D0
     - top, west edge
     - Dispatch lanes are registered at the west end. The first half of the scoreboard read, the same-group check, the snoop of the ten spine buses and the compares with the clears of the previous group are made from the pins.
   * - D1
     - top, west half of the spine
     - end of the scoreboard and producer-tile read for 18 sources, steering, free counts and credits, scoreboard clear
   * - D2
     - spine and tile
     - Six lanes are broadcast along the spine with two takes per tile. The tile snoops tags and writes two free entries.
   * - S
     - tile
     - request, age-matrix select, payload read, local wakeup
   * - I
     - tile to east edge
     - registered payload drives the port

The cycles of the stages are given in Sanya-RS interface, Micro-op timeline. At six micro-ops per cycle in and out, the block sustains 5.4 G micro-ops/s at any entry count. The entry count only sets how long a tile can wait for sources before its credit falls.

Wakeup and select
-----------------

The tile's wakeup-select loop is the critical path and cannot be pipelined. In cycle *N* the age matrix grants the oldest requesting entry, an AND-OR mux reads its destination tag, and the tag is compared with every stored source of the tile. A dependent source is ready at the end of *N*, and its micro-op can issue in *N*\ +1. The loop runs from the ready flip-flops through request, select, tag mux and comparators back to the ready flip-flops, all inside one tile. At 24 entries it has 72 stored sources, each with ten comparators.

Between tiles the tag is registered three times:

- in the tile's result register at the end of *N*
- in the spine register of its half of the die at the end of *N*\ +1
- in the ready flip-flops of the other tiles at the end of *N*\ +2

A consumer in another tile therefore issues in *N*\ +3. Load tags take the load-tag register, midway along the spine, in place of the result register of a tile and join the same spine banks. All ten buses thus leave the spine together.

A tile has one result bus. Micro-ops with two- and three-cycle results reserve a slot in a short pending vector, and select grants the oldest ready entry only if its slot is free. We refuse the grant instead of picking a younger entry, because this keeps issue oldest-first and lets the pending slots drain within three cycles.

Tile
----

- Write: up to two micro-ops per cycle into the two lowest free entries, with a write-port snoop of the nine spine inputs and the tile's last three local broadcasts.
- Entry array: ``ENTRIES`` entries in flip-flops, each with three sources (valid, tag, ready), destination, reorder tag, opcode and latency. The fields written only at allocation sit behind one clock gate per entry.
- Age matrix: ``ENTRIES`` x ``ENTRIES`` bits. Writing entry *j* sets row *j* from the valid vector and clears column *j*, so that a reused entry carries no stale order bit (review row 3).
- Issue payload and result tag: registered at the tile edge.
- Ring node: the enable and the occupancy of the tile, on ``ring_clk``. The enable acts at the top only (review row 6).

Top
---

- D0 registers and the dispatch-cycle logic, in a region at the west end.
- Scoreboard: 256 ready bits and a 3-bit producer tile per register, read by 18 sources, cleared by six destinations and set by ten buses per cycle. Its read is described below.
- Steering: the first source that is not ready names its producer's tile, and the micro-op goes there if that tile serves its type and has room. Otherwise it goes to the tile of the pair with more room. Room counts the earlier lanes of the same group, and a tile takes at most two lanes per cycle.
- Credits: a free count per tile and a registered credit bit at eight free entries (Sanya-RS interface, Credit loop).
- Tag spine: two equal register banks for the ten buses, loaded from the same inputs. The west bank, midway along the spine inputs of tiles 0 to 3, feeds those tiles and the scoreboard. The east bank, midway between the first spine input of tile 4 and the east edge, feeds tiles 4 to 7 and ``tag_out_*``. The D1 snoop reads the inputs of the banks. A single bank at the centre missed the east edge and tile 7 by up to 190 ps in run P4 (review row 17).
- Ring controller: the first ring node, with the affinity control, the synchronized core-in-reset flag and a copy of the credits.

The scoreboard table is 16 rows of 16 columns, and its read starts from the pins in the dispatch cycle. Each source decodes the low four bits of its tag into a column and reads that column in all 16 rows of the table's next state with one AND-OR of 16. D0 registers the 16 results with the decoded row, and D1 picks the row. D1 can afford the pick because the read arrives there about 80 ps ahead of the D0 tag registers.

A clear reaches the table one cycle late. The dispatch cycle also compares each source with the clears of the previous group, and D1 takes that hit from a register and only picks the pending target. The same-group check and the spine snoop are made from the pins in the same way. This logic and its registers are held in a placement region at the west end of the spine, next to the pins, because the 555 ps outside leave it about 460 ps. The first split, two halves of 128 entries, took about 550 ps of logic in run P4 (review row 16).

Clocks and resets
-----------------

The clock periods of both modes, the corners and the uncertainties are specified with the port budgets in Sanya-RS interface, Port timing.

- Each reset asserts asynchronously and leaves through a two-flop synchronizer in its own domain. All other flip-flops use synchronous resets, because the scan flip-flops of the PDK have no reset pin.
- The crossings are the tile enables and the affinity control (two-flop synchronizers), the credit and occupancy copies (request and acknowledge), the core-in-reset flag and the two resets. Synchronizers and clock gates sit behind the wrappers ``sanya_sync``, ``sanya_status_copy``, ``sanya_reset_sync`` and ``sanya_clock_gate``.
- Scan is full mux scan with the scan flip-flops of the PDK, one chain per clock domain at each level. The tile chains are concatenated at the top.

Floorplan
---------

Tile
~~~~

The tile is wide and short, about 1:3, at 52% utilization of the routed tile. The entry array is bound by the wires of the ten tag buses, not by its cells. The core holds the cell area of the scan netlist once it has grown by repair and the clock tree:

   core area = scan netlist cell area x growth / 0.52

The growth (``TILE_GROWTH``) is 1.08, a little above the 6% by which the routed tile of run T5 grew over its scan netlist. The floorplan script computes the area from the synthesized netlist with every flip-flop counted as its scan twin. It rounds the height to whole row pairs (0.54 um) for an aspect of 3, and the width up to whole steps of 0.432 um, where the sites and the M5 tracks meet.

At 27 entries the die is 147.096 um by 50.220 um (7,387.16 um\ :sup:`2`, run R2), with a margin of 0.54 um around the core. The routed tile holds about 3,688 um\ :sup:`2` of cells and fills 51.7% of its core with the taps (R2).

Under the area limit of 7,410 um\ :sup:`2` the outline has room for one more step of 0.432 um in width, but not for a second one or for one more row pair. A tile that grows further must find the area in its cells or in the growth allowance, not in the outline.

All signal pins sit on the long south edge on M5. The tile faces the spine with this edge, and the pins are ordered along it by the data flow. The ring, reset, scan and lane inputs are at the west end, where the steering logic is, the spine tag inputs in the middle, and the issue payload and result outputs at the east end, towards the execution ports. The full order is given in Sanya-RS integration notes, Outline and pins. The tile routes on M1 to M6.

Top
~~~

The top places two rows of four tiles either side of a horizontal spine, with channels of at most 10 um between tiles. The north row is placed R0 with its pins on the south edge, facing the spine, and the south row is mirrored (MX) with its pins facing north. Over a tile the top may route only on M7, which runs vertically. Every east-west wire of the top therefore runs in the spine.

The spine height comes from its wire count. The six lanes carry 61 bits each (366 wires) from the west end to every tile. The tile result buses and the ten spine buses take about 160 wires, and the credits, takes and ring about 100. The issue payload (56 bits per port) runs east from each tile, and the count grows towards the east end. There about 450 payload bits and the 72 ``tag_out_*`` bits join the lanes and tags, and about 1,050 wires cross a cut. The horizontal layers for long wires are M4 (48 nm pitch) and M6 (64 nm pitch). A spine of height *h* um holds *h* / 0.048 + *h* / 0.064 tracks, of which the grid takes about a fifth.

.. list-table::
   :header-rows: 1

   * - spine height
     - free tracks
     - use at the east end
   * - 50 um
     - about 1,460
     - 72%
   * - 60 um
     - about 1,750
     - 60%

A spine of 60 um meets our aim of keeping M4 and M6 under 60% after the grid. We therefore plan 60 um, which the floorplan rounds up to 112 rows (60.48 um). The global route of run P11 ends without overflow, with M4 36.1% and M6 20.0% used over the whole die.

Along the spine the logic of the top is placed as follows:

- West end: the dispatch input registers, the scoreboard, the steering, the credits and the ring controller. This logic fills the west block described below.
- Spine: the two spine register banks, one per half, the lane drivers midway along the lane pins, and the load-tag input registers midway along the spine (review row 20).
- East end: the ``tag_out_*`` and ``issue_*`` drivers.

The 60 um spine holds the long wires but not the west-end logic. In run P5 the scoreboard and steering took about 33,500 cells in a strip 158 um long. Global routing overflowed by 409,834 on the horizontal layers, while the vertical ones stayed under 21% used (review row 19). The floorplan therefore has a west block of the full die height, 110 um wide and west of the tile columns, which holds that logic. The west pins are spread over 140 um of its edge (``TOP_WEST_BLOCK``, ``TOP_WEST_PIN_SPREAD``).

.. list-table:: Die of the top (run R4)
   :header-rows: 1

   * - part
     - size (um)
   * - west margin of 10 um and the 110 um block, rounded up to steps of 0.432 um
     - 120.096
   * - offset of the south row
     - 25.056
   * - three column pitches of 156.816 um, each a tile and a 9.72 um channel rounded down to steps of 0.432 um
     - 470.448
   * - last tile
     - 147.096
   * - east margin of at least 10 um, in steps of 0.432 um
     - 10.368
   * - width, the sum rounded up to one bump and whole bump pitches (25 um + 15 x 50 um) and then to steps of 0.432 um
     - 775.008
   * - height, two tile rows of 50.22 um, the 60.48 um spine and two margins of 0.54 um
     - 162.000

The width follows the bump grid, whose first column stands half a bump from the west edge, so that the last column ends at the east edge and a change of the tile's width moves no bump over the west block. The die area of 125,551 um\ :sup:`2` lies 3.4% under the area limit of 130,000 um\ :sup:`2`. With routability-driven placement alone this floorplan left 96,676 overflow at global route (run P6), too much to route. Lower density and blocked stripes lengthened the wires more than they freed tracks (trials E1 to G2). Two settings helped:

- padding of two sites beside each cell, which spreads the cells of the block over its width
- global-route adjustments of 0.1 on M4 to M7

With both, 52,280 trial overflow was left, most of it along the pin edges of the tiles (trials P8a to P8c, review row 19).

With the west block, a load-tag register at the east edge would stand about 700 um from the dispatch-cycle snoop in the west block. These registers therefore stand midway along the spine (review row 20).

Power grid
----------

- Tile: M1 rails with M2 followpins, M5 and M6 straps, and the supply pins on M6. The ten tag buses (90 wires) cross the entry array east-west on M4 and M6. Each gap between two M6 strap pairs must carry all 90 with M6 at most 60% used, and needs 150 free tracks. A pair of 0.288 um straps with its spacings takes 13 tracks of 0.064 um. The pitch is therefore (150 + 13) x 0.064 = 10.432 um, and the grid takes 8% of M6, where the stock 5.4 um pitch would take 15%. The drop of the tile lies in the rails and via stacks between a cell and its nearest M5 strap, and the M5 pitch sets it. Pairs of 0.216 um every 3.6 um were chosen on the routed tile (runs T4 and T5).
- Top: M7 straps drop onto the tiles' M6 pins and into the spine grid. M8 and M9 carry power only. VDD and VSS bumps sit in a checkerboard on a 50 um grid over the whole outline, each a 25 um square feeding the M9 straps under it. Each tile instance lands at a different offset to that grid.

The target is 3% of VDD per rail at 1.25 times the virus power. Static drop scales with current, and at the virus power the two levels must stay within 3% / 1.25 = 2.4% together. The tile is fed over its M6 straps from M7 straps every few microns and has little drop of its own. We therefore give the top 2.0% and the tile 0.4%. With the checkerboard the bumps of each rail are 70.7 um apart, and at 1.0 to 1.4 W/mm\ :sup:`2` the top lands near its share. The bump feed and the M8 and M9 straps are sized from the first power run. The power is taken at the typical corner of 0.7 V, where the tile share is 2.8 mV and the top share 14 mV. The measured drops per rail and per instance, and what the runs show of the hot spots under the virus, are given in Sanya-RS integration notes, Static IR drop.

Timing budgets
--------------

A register-to-register path has 1,111 - 33 = 1,078 ps after setup uncertainty. Each split below leaves about 100 ps for the clock skew between the levels and about 80 ps for the 5% derate and the scan mux. The budgets at the pins of the block are specified in Sanya-RS interface, Port timing, and the splits inside follow from them.

.. list-table:: Slow corner, first split
   :header-rows: 1

   * - path
     - budget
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

For the issue outputs, 1,111 - 445 - 33 = 633 ps are left inside the block. The tile takes 150 ps from its clock pin and the spine 330 ps, which leaves about 150 ps for skew and derate. In the die of about 775 um the payload of tile 0, whose issue pins stand about 250 um from the west edge, runs about 520 um to the east edge. It needs repeaters every 60 to 80 um on M4 or M6 to stay within the 330 ps.

The other budgets follow in the same way:

- Dispatch inputs leave 1,078 - 555 = 523 ps, about 460 ps once the pin buffer and the setup of the register are taken (review row 16). This is why the D0 registers stand next to the pins.
- Credits leave 1,078 - 500 = 578 ps for the clock to output of the credit registers and the wire to the west edge.
- Load tags leave 1,078 - 720 = 358 ps to the load-tag registers, less setup, which is why these registers stand midway along the spine and not beside the far end of the die (review row 20).
- Inside the tile, the 320 ps outside and 580 ps inside of the spine and D1 paths add up to 900 ps, and the remaining 178 ps cover the skew between the levels and the derate. The tile SDC puts 1,111 - 33 - 150 = 928 ps outside its issue and result outputs.
- The ring ports get half the ring period each way. In shift mode every port gets half the shift period.

Scoreboard row slices
---------------------

The first detailed-route iteration of run P11 left 87,012 violations, 92% of them in the west block. The nets of the block carry about 50 um of placed wire per um\ :sup:`2`, against 19 in the tile. Seven tenths of that wire is in the buffer trees that placement builds on the read distribution of the scoreboard. Each of the 1,024 table bits (the next state of 256 ready bits and 768 producer bits) drives 18 read AND-ORs, and each of the 288 column selects (18 reads x 16 columns) drives 64 of them. The placer puts those cells with no structure, and the net of each table bit then spans the block. A wider block spreads the same nets further (P12). We therefore build and place the table as 16 row slices.

- ``sanya_rs_scoreboard_row`` has one instance per table row *h* (``g_row[h].u_row``). It holds the row's 16 ready bits and 48 producer bits with their next state (the decoded sets of the ten buses and the pending clears of the six lanes for that row). It also holds the AND-OR of 16 of all 18 reads for that row on its next state (ready and the three producer bits), and the D0 read registers of the row, which are the 72 results and the 18 decoded row bits. In D1 it ANDs the registered row bit of each read with the four registered results of that read, and each slice gives 72 terms.
- The parent ``sanya_rs_scoreboard`` keeps the read decode into rows and columns, the clear compares of the dispatch cycle and their registers, the kept clears, the pending registers, the set and clear decode, and the OR of the terms of the 16 slices in D1, with the pair match and the result.
- The behaviour at the ports is unchanged cycle by cycle, and so are the flip-flops, with 16 slices of 154 (2,464) and 180 in the parent, 2,644 as before. The specification and the model do not change. The testbench, coverage, mutants and the sign-off equivalence run again on the new RTL.
- The floorplan stage fixes the 154 flip-flops of each slice by query in a band of the west block. The 16 bands of about 10 um are stacked over the height of the die beside the west dispatch pins. Each band holds its flip-flops in the same order (table bits column by column, read registers read by read), so that the AND-ORs of the slice are placed between them and the nets of each column and read run straight across the bands. The net of each table bit then stays inside its band.
- The nets that cross the array are the 288 column selects, the set and clear decode (160 row and 160 column lines of the sets, 96 and 96 of the clears), the 18 pending producer bits and the 1,152 D1 terms of the slices (72 a slice). They come to about 330,000 to 490,000 um of wire, or 25 to 35 um per um\ :sup:`2` over the block (review row 25).
- The change is judged at placement and global route by the placed wire per um\ :sup:`2` of the west block (``scripts/wire_density.tcl``, the half perimeter of the nets whose pins all lie west of the tiles), with the dispatch-cycle and D1 slack beside it. A detailed route is started only when the figure is near that of the tile (19.6 um per um\ :sup:`2` on the placement of run T7, below 30 at most) and global routing ends without overflow.

Runs P13a to P13c measured the change (Runs, section P13). The slices hold together, with the AND-ORs of each slice within its band, and global routing of P13b ends without overflow after 3 extra rounds. But the slices cut the wire of the block by only a tenth, to 552,000 um. The cells still crowd about 80 um of the block width at 43 um of wire per um\ :sup:`2`, and the first detailed-route iteration leaves 79,812 violations, nearly all where the cells stand. Spreading the block by padding diverged (P13c).

The read distribution needs a structure with less wire, which we have not found yet. The slices are the first step. The next is to place the AND-OR cones of each slice between its table bits and read registers as a regular array, or to reduce the fan-out of the table in the architecture.

Sizes
-----

The requirements estimate about 24,000 cells per tile and 17,000 at the top, or about 41,000 unique and 209,000 placed. The 72 selections of 256 to 1 in the scoreboard alone take about 20,000 cells, so the top cannot stay within its estimate (review row 12).

``ENTRIES`` was set from the first synthesis to come nearest 24,000 tile cells, within 16 to 32.

.. list-table:: Tile size by entry count (T3)
   :header-rows: 1

   * - entries
     - cells
   * - 24
     - 21,561
   * - 26
     - 23,552
   * - 27
     - 24,044
   * - 28
     - 25,299

The tile has 27 entries, 24,041 cells from synthesis and 25,690 placed and routed (R2).

Synthesis of the top gives 40,807 cells with 3,777 flip-flops, and the placed and routed top has 55,194 (R4). The planned size of the top is therefore about 41,000 cells from synthesis and 55,000 placed. This makes the block about 65,000 unique cells and 260,000 placed. Beyond the scoreboard's table and selections, the cells of the top go to function that the specification needs at 0.9 GHz, and to repair:

- The scoreboard read starts from the pins in the dispatch cycle. Each of the 72 selections takes its column in all 16 rows of the table's next state, and the dispatch cycle registers the 16 results with the decoded row, leaving D1 only the row pick. The read registers grow from 144 to 1,440 (review row 16).
- The dispatch cycle also makes from the pins the same-group check (45 compares of a source with an earlier lane's destination), the snoop of the ten spine buses for the 18 sources (180 compares) and the compares of the 18 sources with the six clears of the previous group (108 compares). D1 takes each of them from a register.
- The spine register is two banks of 90 flip-flops, one for each half of the die (review row 17).
- Placement and its repair bring the top from 40,881 to 50,228 cells, and the slew repair, the clock tree and the hold repair (1,497 buffers) to 55,958 (P11).

No function was added to reach a size, and none was left out to save one. A count by module of the top netlist has not been made.

Verification
------------

- The Sanya-RS interface is the specification, and ``model/sanya_model.sv`` is its cycle-accurate model on both clocks.
- The top-level testbench drives the design and the model with the same inputs and compares every output in every cycle. Its own checks, independent of the model, cover issue exactly once, source order, the fixed latencies and the rules for rename.
- One testbench run is the power virus (Sanya-RS integration notes, Power virus). It prints ``FIGURE uops_per_cycle`` and gives the activity for power.
- The sign-off command checks the testbench on the RTL and on the netlists, coverage and mutants, equivalence, crossings, timing in both modes at both corners, the layout, the grid and the static IR drop, and DRC and LVS. Scripts of our own cover scan shift through every chain, the four-state reset check, flat timing across the levels, skew, IR per tile instance, the SLVT share and the floorplan and scan rules.

RTL freeze
----------

The RTL is frozen at commit e1f6bec, the RTL of runs P5 to P11, with the tile at 27 entries. The tile meets timing with it. The remaining misses of the top in run P11 lie in the layout. The worst dispatch-cycle path spends 346 ps in one AO32 cell behind a 663 ps input slew on a 97-load net, since nothing is repaired on the routed wires and the detailed route is unfinished.

From here on an RTL change needs a reason from a report, a review row or a failing test, and the change gets the testbench, coverage and mutants again. Review row 18 (D1) is the candidate if it still misses once the top routes clean.

The first change after the freeze is the row slices of the scoreboard (commit 28c3050). Its reason is the routing of the west block in runs P11 and P12. It keeps the behaviour at the ports, and the testbench, coverage, mutants and equivalence ran again on it (Runs, section P13).
