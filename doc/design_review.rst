Design review
=============

Each row is a fault in the plan that was shown with a failing case, together with its severity, the fix and the testbench or layout run that covers it. The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan, and a second review of the plan came later. Testbench runs are named by their ``+test`` argument.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The credit is held back at four free entries. Rename registers the credit, and a group is therefore steered several cycles after the credit it used. Three groups of two then reach a tile with four free entries.
     - serious
     - The threshold is eight free entries (row 13).
     - ``credit``, in which a lone tile fills to exactly its 27 entries at the longest rename lag and no micro-op is lost
     - fixed
   * - 2
     - Two lanes of one group, both consumers of producers in a tile with one free entry, each see room, and the count wraps.
     - serious
     - Room counts the earlier lanes of the group that chose the tile, and a tile takes at most two lanes per cycle.
     - ``credit``, with two consumers of one producer in one group and the producer tile at one free entry
     - fixed
   * - 3
     - A reused entry keeps a stale age bit. Two ready entries then each see the other as older, and no grant is made.
     - serious
     - Writing entry *j* clears column *j* in every row and sets row *j* from the valid vector.
     - ``wakeup``, with entry reuse and two entries woken by one load tag, both issuing in consecutive cycles. A deadlock would end the run at the watchdog.
     - fixed
   * - 4
     - A load broadcast at a fixed latency wakes its consumers before a miss returns.
     - serious
     - Latency 0 marks a load. It takes no slot and drives no port tag, and only ``tag_in_*`` sets its register ready.
     - ``wakeup``, with a late load return before which the consumer must not issue
     - fixed
   * - 5
     - Slot masking lets a stream of younger two-cycle micro-ops starve an older single-cycle one, and a three-cycle result takes the slot that a back-to-back dependent needs.
     - minor
     - Select refuses the grant when the slot of the oldest ready entry is taken. Nothing issues, and the slots drain within three cycles. The exception to the one-tile latency is stated in the specification.
     - ``latency``, with mixed latencies on one port, oldest-first order and the exception
     - fixed
   * - 6
     - Disabling a tile in mid-traffic loses the micro-ops already steered to it, and a ring reset alone does the same.
     - serious
     - The enable acts only at the top. The credit drops at once, the tile leaves steering later, and the tile accepts every steered write.
     - ``enable`` (disable and re-enable in mid-traffic) and ``ring_reset`` (ring reset alone in mid-traffic)
     - fixed
   * - 7
     - A ring access to a core-domain register cannot finish within one ring stage, and does not finish at all while the core is in reset.
     - serious
     - Every node answers from ring-domain state. Controls cross as single bits through synchronizers, status is copied by a handshake that keeps running through a reset of either domain alone, and a core-in-reset flag can be read.
     - ``ring`` (back-to-back accesses and accesses during a core reset), ``core_reset`` and ``ring_reset`` (STATUS reads in each of the first eight ring cycles after each reset, with the reset swept over the phases of the copy's handshake, and every STATUS read held to the eight-cycle age), and the sign-off crossings check
     - Fixed (b3ed6de). The sign-off crossings check passes at both levels in R2, with 4 of 4 items at the tile and 5 of 5 at the top.
   * - 8
     - Spine tag register to tile ready flip-flop used 350 + 730 = 1,080 ps of a 1,078 ps cycle before skew, derate and scan mux.
     - serious
     - The path is split into 320 ps outside the tile and 580 ps inside, which leaves about 180 ps.
     - Placed timing of both levels at the slow corner, and flat timing across the levels
     - Open. In the flat timing of run R1 at SS (a query of the ``make flat-timing`` session for the ready flip-flops of the tiles) the worst such path runs from the spine register ``bus_tag[33]`` into ``ready[0]`` of entry 13 in tile 3 and misses by 196.5 ps. The register's clock arrives 64.6 ps after that of the flip-flop, and the path takes about 547 ps from the register's clock to the tile's pin, where 320 ps were planned, on an unfinished route.
   * - 9
     - The issue outputs kept 3 ps, with 1,111 - 445 - 33 = 633 ps against 300 + 330 ps planned.
     - serious
     - 150 ps from the tile clock pin to its output and 330 ps of spine, which leaves about 150 ps.
     - Top-level timing of ``issue_*`` at the slow corner, and flat timing
     - Open. The sign-off run of R4, on an unfinished route, reads -22.5 ps of output setup at SS from tile 0's ``issue_src1_tag`` (6 endpoints).
   * - 10
     - The outline was sized before cell-area growth, and the routed tile would sit at 56 to 65%.
     - serious
     - The outline comes from the cell area of the scan netlist times a growth factor over 0.52, computed by the floorplan script. The factor is 1.08, set from the growth of the routed tile.
     - Floorplan check in CI on the placed tile, and routed utilization
     - fixed
   * - 11
     - The IR split gave the margin to the tile, while the top alone reads about 1.6 to 2.1% with a checkerboard on a 50 um grid.
     - serious
     - Top 2.0% and tile 0.4% at the virus power, 2.4% together, which is 3% at 1.25 times. The bump feed and the M8 and M9 straps are sized from the first power run.
     - Sign-off IR check at both levels, and our own per-instance IR script at 1.25 times
     - Open on VSS. On VDD the top's sign-off reads 1.34% at the virus power against its own 2% (R4), with an M5 pair of the grid at each tile's halo edge, so that the rows that end at a tile are fed at both ends (5252013). The IR per instance at 1.25 times is given in ``doc/ir_drop.rst``. VSS reads the shorts of the unfinished route, and the row stays open until the top routes clean and meets its share on both rails.
   * - 12
     - The scoreboard alone, with 72 selections of 256 to 1, exceeds the estimate of 17,000 cells for the top.
     - minor
     - The top is estimated at about 28,000 cells and given about 75 um of the west spine.
     - First synthesis of the top
     - fixed

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 13
     - With the threshold at six, a credit seen in cycle 0 still lets through a group that is steered in cycle 3, and cycles 0 to 3 steer eight micro-ops into six entries. Disabling a tile has the same error, because its last group arrives as it leaves steering.
     - serious
     - The loop is written out at the pins. Dispatch in cycle *c* may rely on the credit of *c*\ -1 or *c*\ -2 and is steered in *c*\ +1. The threshold is eight free entries, and a disabled tile stays in steering for four more cycles.
     - ``credit`` at rename lag 2, and ``enable`` at random lags
     - fixed
   * - 14
     - The reset value of the ring-domain tile enables was not given. If they reset to disabled, dispatch stops after a ring reset alone, and a core cannot start without software.
     - serious
     - The ring-domain enables and the affinity control reset to 1. The core-domain copies are 0 during a core reset until the synchronizers deliver the ring value.
     - ``ring_reset`` (ring reset alone in mid-traffic, after which the credits return) and ``core_reset``
     - fixed
   * - 15
     - The outline of 131 um by 44 um is about 20% smaller than the formula of the plan gives for 2,900 um\ :sup:`2`. The routed cells would fill 63% of it, and four tiles would not fit a 560 um die.
     - serious
     - The outline comes from the formula, about 144 um by 48 um, and the die and spine lengths were recomputed from it.
     - Floorplan check in CI, and routed utilization
     - fixed

Review of the dispatch-cycle change
-----------------------------------

Moving the first half of the scoreboard read, the same-group check, the spine snoop and the clear compares from D1 into the dispatch cycle changes D0 of the plan, which was a register next to the pin. The first placement with the change (run P4) shows the faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 16
     - A source tag on ``dispatch_src2_tag`` reaches its half-read register through the port buffer, the column decode, a fan-out to 64 AND-OR cells and five levels of AND-OR. That is about 550 ps of logic at the slow corner, against 1,078 - 555 - 23 (setup) - 38 (pin) = 462 ps.
     - serious
     - Each read selects its column in all 16 rows in the dispatch cycle and registers the 16 results with the decoded row, and D1 picks the row. This takes the row AND-OR and its last OR4 out of the dispatch cycle. D1 can take the pick, because in run P4 the read results reached the take registers of D1 with 84 ps (ready) and 139 ps (producer) of slack. The read registers grow from 144 to 1,440.
     - Testbench, coverage and mutants, and top placement at the slow corner
     - Fixed in RTL. It read -202.6 ps before (run P4).
   * - 17
     - The spine register bank sits in the middle of the die and drives ``tag_out_*`` on the east edge, 330 um away, with 1,078 - 720 = 358 ps less its clock to output. The spine inputs of tile 7 miss in the same way.
     - serious
     - Two equal banks load the same inputs. The west bank feeds tiles 0 to 3 and the scoreboard, and the east bank tiles 4 to 7 and ``tag_out_*``. Each is fixed midway along its loads, and synthesis keeps both. The far inputs cost little, since in run P4 the result of tile 7 reached the west end with 165 ps of slack.
     - Testbench and mutants, and top placement at the slow corner
     - Fixed in RTL. The paths read -187.9 ps and -162.6 ps before (run P4).
   * - 18
     - With the row pick in D1, the producer read reaches the steering through the pick (an AND-OR of 16 and a slow OR4) and about 200 ps of wire across the west-end region. The scoreboard of that region holds most of the 33,500 region cells of the top. D1 misses from ``u_scoreboard.early_row`` to ``u_credit.free_count`` and the take registers.
     - serious
     - Not yet fixed. Only the producer read feeds the steering choice, while the ready bit goes straight to the lane registers. One candidate is a producer table read of its own, placed beside the steering. Another is to keep the pending registers of the scoreboard apart from the lane registers, which trial P5b showed to help the dispatch cycle.
     - Top placement and the routed top at the slow corner
     - Open. The sign-off netlist of run P11, with its route unfinished, reads -134.1 ps at SS from the read registers to ``credit_tile[0]``. Row 23 gives D1 on the row slices.
   * - 19
     - The scoreboard, steering and D0 registers, about 33,500 cells, are packed into the west end of the 60 um spine, a strip about 2.6 times longer than tall. Global routing overflows by 409,834 on the horizontal layers (M2 63.6%, M4 57.3% used), while M3, M5 and M7 stay under 21%, and three quarters of the overflow lies in that strip.
     - serious
     - A west block of the full die height, 110 um wide, with the west pins spread over 140 um of its edge and routability-driven placement, cut the overflow to 92,724 (trials P5c, P5d, F1). The placer still packed the cells of the block to 50-60% against its east side and left its west 45 um empty.

       Padding of two sites beside every cell spreads them over x = 30 to 120 um and cut the trial overflow to 79,548 (trials P8a, P8c). Global-route adjustments of 0.1 on M4 to M7, which carry no cell pins, brought it to 52,280. Of that, the west block keeps about 6,000 in the congestion report and the gcells along the pin edges of the tiles about 17,500. Lower density and blocked stripes lengthened the wires more than they freed tracks (trials E1 to G2).

       The candidate RTL fix of three copies of the table, one for each source slot, was weighed and not taken. It cuts the fan-out of each bit from 18 to 6, but with the copies side by side the number of bit-to-multiplexer connections stays at 18,432. A Steiner estimate of each bit net (length about the square root of its pin count times the area it spans) gives the same total wire for 1,024 nets of 18 pins as for 3,072 nets of 6 pins over a third of the area, and the sets and clears would have to reach three tables.

       Global routing may take up to 30 extra rounds (commit d115d95). Trial global routes of the tree of run P10 end with no overflow after 9 or 10 of them (M2 48.6%, M4 36.8% used).
     - Trial global routes of the top, and the routed top
     - Fixed at global routing, which ends without overflow (R4). Open in detailed routing. In R4 the router leaves 62,104 violations after its second iteration and 61,892 after the ECO stage's route, and the sign-off routing check lists 50,188 markers, 49,585 of them in the west block. The nets of the block carry about 43 um of placed wire per um\ :sup:`2` where its cells stand (P13b), against 19.6 in the tile (T7).
   * - 20
     - With the west block, the die is 775 um long. The load-tag registers sit at the east edge, level with the ``tag_in_*`` pins, and feed both spine banks and the snoop registers of the dispatch cycle in the west block, about 700 um away (-313.9 ps after the tree in run P6). The tree also clocks them about 300 ps after the mean arrival of the registers, against which the ``tag_in_*`` budgets are timed, and their inputs miss hold by 294.5 ps.
     - serious
     - The floorplan fixes the load-tag registers midway between their pins and the west end of the tile columns (x = 447 um). The wire from pin to register, inside the 391 ps that the inputs leave, and the wire from register to snoop then each span about half the die (commit 7db5026).
     - The routed top at the slow and fast corners, and run P9 after the tree
     - Fixed in the floorplan. Hold is met at every corner in both modes in the sign-off run of R4, after the ECO stage's hold repair.
   * - 21
     - The top's grid joins its M7 and M8 straps with arrays of V7 cuts under 2.0 um M8 straps. The DRC deck of the PDK requires each V7 to be as wide as the M8 it meets (V7.M8.AUX.2), and a partial DRC of the top's GDS finds 28,983 such items in 30 of 266 windows, with the same kind at V6, V5, V4 and V2.
     - serious
     - In part. The tile grid, which passes the deck, uses the wide cuts of the PDK, each as wide as the strap it meets. The M5 straps of the top are 0.216 um and its M7 straps 0.288 um, as the tile M5 and M6 are, so that pdngen takes the wide V4, V5 and V6 rules of the PDK, with V6 rows 48 nm apart (commit ecd00a5). The PDK has no wide rule for V7 or V8, and the V7 arrays under the M8 straps remain. The DRC of the sign-off command counts the V1 to V7 width rules (V2.M3.AUX.2 to V7.M8.AUX.2) among the rules that the stock supply grids of the platform break too, and does not judge them. It fails only on rules that stock blocks do not break.
     - DRC of the top's GDS by the sign-off command
     - Judged by the command. On the GDS of R4 it judges 5,173 markers, nearly all of those in the rules it lists in the west block (4,213 of 4,241), and leaves 205,693 markers unjudged in the rules that stock blocks break too, the V7 arrays among them.
   * - 22
     - At placement the top counts each tile's insertion delay twice at the tile inputs. The flow gave the tiles' clock pins the view's insertion (191 ps) as a negative ideal latency, and OpenSTA also moves an ideal capture at a block by the clock tree path of the view. Run P6's worst placed path, ``take_valid[13]`` into tile 6, read -210.2 ps at placement and +47.5 ps after the tree, and the setup repair of placement worked on paths that were not short.
     - serious
     - The tile pins get the insertion as their late latency only, which a setup check uses on the launch side (commit ecd00a5). On the placement of P6 the worst path then reads -128.5 ps, from the result of a tile into the east spine bank, followed by the lane registers of D1 (row 18).
     - Run P9 at placement and after the tree
     - fixed in the flow

Review of the scoreboard row slices
-----------------------------------

These rows come from a reading of the proposal in Sanya-RS plan, Scoreboard row slices, of the scoreboard RTL of that time and of the records of runs P11 and P12, made before the RTL of the slices was written.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 23
     - The 16 terms of one pick (read 0, producer bit 0, for example) come from registers fixed in 16 bands stacked over about 150 um of the west block's height. The OR of 16 in D1 then has an input at least 75 um away wherever it stands, and 150 um away if the steering stands at one end of the stack. That adds about 40 to 75 ps of buffered wire at SS to D1 from the read registers to ``credit_tile[0]`` and the take registers, which missed by 134.1 ps in run P11 (row 18). Timing-driven placement can now move the 80 read registers of each read towards the pick, but fixed in the bands they cannot move.
     - serious
     - The ORs of the pick, the steering and the credit logic stand at the middle of the stack, level with the spine, and no term runs more than half the stack. D1 slack at placement is judged together with the wire, against the placement of run P11, and the fix for row 18 is chosen with this change rather than after it. Leaving the read registers free is no fix, because the same wire then falls in the pin cycle, which misses by more (-288.2 ps in run P11).
     - The top at placement, with D1 from the read registers to ``u_credit.free_count`` and the take registers at SS
     - Open. D1 reads -255.8 ps at placement on run P13b, from the registered row bit of row 14 to ``credit_tile[4]``. After the bounded setup repair ahead of global routing it is no longer among the worst ten paths on the global routes (-269.4 ps, long spine wires).
   * - 24
     - The bank placement of the flow fixes flip-flops in the order of its list, abutted from west to east in the rows nearest the centre line of the band, and a query returns them in netlist order. In a band about 110 um long and 10 um high the 154 flip-flops (1.35 um each as scan flip-flops) fill two rows. The table bits of column 5 and the read registers of read 0 then stand at unrelated places in the 16 bands. Each of the 256 set and clear column lines, the 288 column selects and the terms of each pick then reaches 16 scattered points over 110 um by 150 um. That is about 370 um of Steiner wire each, against about 170 um for a straight run across the stack, and some 100,000 to 200,000 um more in all.
     - serious
     - Fix the flip-flops of each band in a set order along the band. The results and row bit of read *r* stand at the same x in every band, with the reads in the order of their pins, and the table bits of column *l* likewise. The nets across the stack then run straight on M3, M5 and M7, which run P11 left under 21% used.
     - The top at placement (the placed wire per um\ :sup:`2` of the west block), and a trial global route of the top
     - Fixed in the floorplan stage (commit 28c3050), with table bits column by column and read registers read by read, in the same order in every band. The table-bit trees of run P13b carry 105,664 um.
   * - 25
     - The proposal counts 72 slice terms across the array, but each slice gives 72, and 1,152 nets run from the bands to the pick. It leaves out the 288 decoded read rows, each from the decode in the parent to one band, and the 18 pending producer-tile bits, each with up to 256 loads in all 16 bands. Nor does the net of a table bit become short, since in a band about 110 um by 10 um it still runs about 100 um. A rough Steiner count gives about 100,000 um for the table bits, 50,000 to 150,000 um for the column selects, 45,000 to 100,000 um for the set and clear column lines, 45,000 um for the terms, 65,000 um for the row lines and 25,000 um for the pending targets. That is 330,000 to 490,000 um, where the same count gives about 530,000 um for P11's table bits and column selects. With the rest of the block's logic it comes to about 25 to 35 um per um\ :sup:`2` over the block of 110 um by 161 um, well above the 19 of the tile.
     - minor
     - The plan gives the corrected count, the size of a band and the expected wire per um\ :sup:`2`. It names the figure at placement below which the detailed route is started, with the pin-cycle and D1 slack beside it.
     - The top at placement and its global route
     - Fixed in the plan. Measured on run P13b at 552,109 um west of the tiles, which is 28.7 um per um\ :sup:`2` over the block and 43 over the strip that its cells cover.
   * - 26
     - The region script runs after the register script, skips every flip-flop that is already placed, and adds fan-in cones only for flip-flops named ``u_scoreboard.early_*``. The registers of the slices are fixed first and, after flattening, named under ``u_scoreboard.g_row[h].u_row``. No cone of the slices then joins the west-end region, and the column, set and clear decodes are held to the block by their wires alone. If the registers were fixed in the placement script instead, after the scan stage, the chains would already be stitched in the order of the scan stage's trial placement, and the scan inputs of the 2,464 flip-flops would cross the block. The design list of the sign-off configuration (``designs/sanya_rs.json``) names every RTL file, and the design check fails without the new file.
     - minor
     - Fix the slices' flip-flops in the floorplan stage's register script, where scan then stitches them in place. Put the fan-in cones of each slice and the decodes of the parent in the region by name, and add ``rtl/sanya_rs_scoreboard_row.sv`` to the design list.
     - The floorplan and scan stages of the top (region cell count, ``scan_chains.txt``), and the sign-off design check
     - Fixed (commit 28c3050). The flip-flops of the slices are fixed in the floorplan stage, the region takes their cones, and the design list names the new file. The sign-off design check passes.
