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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile was taken to GDS again from the floorplan, with the flow scripts as committed in 7a60ffe. Its grid has 14 M5 strap pairs at 10.8 um and 5 M6 strap pairs at 10.4 um. After the repair at global routing the setup slack read +29 ps, and detailed routing took it to -14 ps. The sign-off run gave ``SIGNOFF OPEN`` with 23 checks passed:

::

   OPEN  slack        fail setup/func/SS: -0.014283 ns (at least 0), g_entry[0].u_entry.take_snoop_ready[0]$_DFF_P_/QN to g_entry[24].u_entry.ready[2]$_DFF_P_/D; 8 of 4527 endpoints miss, by 0.04219 ns in all
   OPEN  ir           fail drop/VDD: 1.4401 % (at most 0.4), 10.1 mV at input299 (19.143, 0.81)
   OPEN  electrical   fail slew/func/FF: 12 pins over; worst g_entry[21].u_entry.src_tag[23]$_DFF_P_/SE 0.3272 ns (at most 0.32)
   PASS  crossings    4 of 4 items passed
   PASS  drc          3 of 3 items passed
         note: 8591 markers lie in 12 rules that stock blocks break too, and are not judged

The crossings and the unread ``test_mode`` now pass with their entries. The IR drop did not move, which points to the feed at five pin shapes and the path to the bottom rows rather than to the cells' current. The remaining setup paths are the same loop as in T2 and T3. The next steps are a scripted ECO on the routed database for the eight setup endpoints and the ``scan_en`` slew, and M6 pins over the whole strap length with a closer M5 pitch at the south edge for the drop.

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

