Sanya-RS interface
==================

``sanya_rs`` takes up to six micro-ops per cycle from rename and steers each one to one of eight issue-queue tiles, one per execution port. The tiles are instances of ``sanya_tile``. A micro-op waits in its tile until its two register sources and its flags source are ready, and then issues oldest-first on the port of that tile. Result tags travel between the tiles on a spine of ten tag buses, and the control and status registers sit on a ring clocked by ``ring_clk``. The reasons for the design are given in the Sanya-RS plan.

Cycle numbering
---------------

Cycle *c* of ``clk`` is the period that begins with rising edge *c*. A register "written at the end of cycle *c*" shows its new value during cycle *c*\ +1. Input pins are sampled at the end of the cycle in which they are driven. Ring cycles are counted the same way on ``ring_clk``.

A multi-lane port is a flat vector. Lane *i* of a field *W* bits wide is bits ``[i*W +: W]``. The same holds for the eight per-port fields of ``issue_*`` and ``tag_out_*`` (port *p*) and for the two load buses of ``tag_in_*``.

Ports of sanya_rs
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted asynchronously, active low
   * - ``ring_clk``
     - in
     - 1
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asserted asynchronously, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - chain 0 on ``clk``, chain 1 on ``ring_clk``
   * - ``dispatch_valid``
     - in
     - 6
     - one bit per lane
   * - ``dispatch_type``
     - in
     - 6 x 2
     - port type *k*, served by tiles 2\ *k* and 2\ *k*\ +1
   * - ``dispatch_src1_valid``, ``dispatch_src1_tag``
     - in
     - 6 x (1 + 8)
     - first register source
   * - ``dispatch_src2_valid``, ``dispatch_src2_tag``
     - in
     - 6 x (1 + 8)
     - second register source
   * - ``dispatch_flags_valid``, ``dispatch_flags_tag``
     - in
     - 6 x (1 + 8)
     - flags source, renamed into the same register file
   * - ``dispatch_dst_valid``, ``dispatch_dst_tag``
     - in
     - 6 x (1 + 8)
     - destination register
   * - ``dispatch_rob``
     - in
     - 6 x 8
     - reorder tag, passed to the port
   * - ``dispatch_opcode``
     - in
     - 6 x 12
     - passed to the port unchanged
   * - ``dispatch_latency``
     - in
     - 6 x 2
     - result latency of 1 to 3 cycles, or 0 for a load whose tag returns on ``tag_in_*``
   * - ``credit_tile``
     - out
     - 8
     - registered credit bit of each tile
   * - ``issue_valid``
     - out
     - 8
     - one micro-op issued on port *p* in this cycle
   * - ``issue_opcode``, ``issue_rob``
     - out
     - 8 x 12, 8 x 8
     - payload of port *p*
   * - ``issue_dst_valid``, ``issue_dst_tag``
     - out
     - 8 x (1 + 8)
     - payload of port *p*
   * - ``issue_src1_*``, ``issue_src2_*``, ``issue_flags_*``
     - out
     - 8 x (1 + 8) each
     - source valid and tag of port *p*
   * - ``tag_in_valid``, ``tag_in_value``
     - in
     - 2, 2 x 8
     - load-return tag buses
   * - ``tag_out_valid``, ``tag_out_value``
     - out
     - 8, 8 x 8
     - result tag bus of port *p*, from the spine register
   * - ``ring_in_valid``, ``ring_in_done``, ``ring_in_write``
     - in
     - 1 each
     - ring packet in, on ``ring_clk``
   * - ``ring_in_hop``, ``ring_in_addr``, ``ring_in_data``
     - in
     - 4, 4, 16
     - ring packet in
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - ring packet out, registered in the last tile

Every output is driven by a register, with only wire and buffers between the register and the pin. ``issue_*`` comes from the payload registers in the tiles and ``tag_out_*`` from the east bank of the spine register.

Ports of sanya_tile
-------------------

The tile is hardened once and placed eight times. Its ports are driven and read only by ``sanya_rs``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
     - the two clocks
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized to ``clk``, active low
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, already synchronized to ``ring_clk``, active low
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - as at the top, which concatenates the tile chains
   * - ``lane_src1_valid``, ``lane_src1_tag``, ``lane_src1_ready``
     - in
     - 6 x (1 + 8 + 1)
     - six steered lanes from the D1 registers, with the ready bit found in D1 (``lane_src2_*`` and ``lane_flags_*`` alike)
   * - ``lane_dst_valid``, ``lane_dst_tag``, ``lane_rob``, ``lane_opcode``, ``lane_latency``
     - in
     - 6 x (1 + 8 + 8 + 12 + 2)
     - the rest of each lane
   * - ``take_valid``, ``take_lane``
     - in
     - 2, 2 x 3
     - lanes written by this tile in this cycle. Take 0 is the older lane, and take 1 is valid only with take 0.
   * - ``spine_valid``, ``spine_tag``
     - in
     - 9, 9 x 8
     - spine buses of the seven other ports and the two load buses
   * - ``issue_*``
     - out
     - 56
     - registered payload of this port, with the fields of the top
   * - ``result_valid``, ``result_tag``
     - out
     - 1, 8
     - registered result tag of this port
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 27 each
     - one ring stage
   * - ``ring_enable``
     - out
     - 1
     - enable register of the tile, in the ``ring_clk`` domain

The top wires spine input *j* of tile *t* to port bus (*t*\ +1+\ *j*) mod 8 for *j* = 0 to 6, and to load bus *j*\ -7 for *j* = 7 and 8. No tile receives its own port from the spine.

Clocks and resets
-----------------

``rst_n`` and ``ring_rst_n`` each pass through a reset synchronizer of two flip-flops in their own domain. The synchronizer asserts its output as soon as the pin falls and releases it on the second rising edge of its clock after the pin rises. All other logic uses the synchronized reset as a synchronous reset, and a flip-flop takes its reset value at the end of every cycle in which the synchronized reset is low. The tiles receive the synchronized resets from the top.

A reset of one domain leaves the other running. Either clock can stop outside its own reset while the other runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - while
     - behaviour
   * - the core is in reset
     - ``credit_tile``, ``issue_valid`` and ``tag_out_valid`` are 0 from the cycle after the synchronized reset falls. ``dispatch_*`` and ``tag_in_*`` are ignored. Every tile is emptied, the scoreboard marks every register ready, the free counts return to ``ENTRIES`` and the core copies of the enables are cleared. The ring keeps running, and reads return the last status copies, with ``core_in_reset`` set once it has crossed.
   * - the ring is in reset
     - ``ring_out_valid`` is 0 and packets on ``ring_in_*`` are dropped. The ring registers return to their reset values, so every tile enable and the affinity control read 1, and the core copies follow through their synchronizers. Dispatch and issue go on.

After the core reset is released, the first cycle in which the synchronized reset is high accepts ``dispatch_*`` and ``tag_in_*``. The credits rise once the enables have crossed, three cycles later when both resets are released together. After the ring reset is released, the first ring cycle with the synchronized reset high accepts a packet.

Payload fields are not reset. These are ``issue_*`` other than ``issue_valid``, the tag values, and the ring fields other than ``ring_out_valid``. Each keeps its last value while its valid bit is low, and is undefined until its first valid cycle after power-up.

Micro-op timeline
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - cycle
     - stage
     - work
   * - *c*
     - pins
     - the group is driven on ``dispatch_*``
   * - end of *c*
     - D0
     - lanes registered next to the pins
   * - *c*\ +1
     - D1
     - scoreboard and producer-tile read, snoop of the ten spine buses, same-group check, steering, free-count and credit update, scoreboard clear
   * - *c*\ +2
     - D2
     - lanes and takes reach the tiles, and each tile writes up to two entries at the end of the cycle
   * - *c*\ +3
     - S
     - earliest select of the micro-op
   * - *c*\ +4
     - I
     - earliest cycle on ``issue_*``

A micro-op selected in cycle *N* appears on ``issue_*`` in *N*\ +1. If it has a latency *L* of 1 to 3 and a valid destination, its tag is broadcast inside its tile in cycle *N*\ +\ *L*\ -1 and is on ``result_*`` of the tile in *N*\ +\ *L*. It is in the spine register and on ``tag_out_*`` in *N*\ +\ *L*\ +1, and the other tiles compare it in that cycle. A dependent in the same tile can therefore be selected in *N*\ +\ *L*, and a dependent in another tile in *N*\ +\ *L*\ +2. For *L* = 1 these are the required consecutive cycles in one tile and three cycles between tiles.

A load (*L* = 0) broadcasts nothing. Its tag is driven on ``tag_in_*`` in some later cycle *Y* and written into the load-tag register at the end of *Y*. It sits in the spine register during *Y*\ +2, where the tiles compare it, and a dependent can be selected in *Y*\ +3.

Dispatch and credits
--------------------

Rules for rename
~~~~~~~~~~~~~~~~

Rename must keep to these rules. The design does not check them.

- At most two valid lanes of one type in a cycle.
- Type *k* may be dispatched in cycle *c* only if ``credit_tile[2k]`` or ``credit_tile[2k+1]`` was 1 in cycle *c*\ -1 or in cycle *c*\ -2. Rename registers the credit and may add one more stage, but not more.
- Lanes of a group are in program order, with lane 0 the oldest.
- A valid destination tag is not reused until every micro-op that reads it has issued and its producer has broadcast it (or the load tag has returned), at the earliest in cycle *I*\ +\ *L*\ -1 for a producer on ``issue_*`` in cycle *I*, and in cycle *Y*\ +1 for a load whose tag was on ``tag_in_*`` in cycle *Y*.
- A tag is driven on ``tag_in_*`` once for each load (*L* = 0, destination valid), after the load has issued. ``tag_in_*`` carries no tag of a load dispatched before the last core reset.

With both tiles of a type disabled, both credits stay 0 and rename holds that type.

Credit loop
~~~~~~~~~~~

For each tile *t* the top keeps a free count *F*\ :sub:`t`, which is the number of free entries in the tile less those already steered to it. It resets to ``ENTRIES`` and is updated at the end of every cycle:

   *F*\ :sub:`t` (next) = *F*\ :sub:`t` - (lanes delivered to *t* in D1) + ``issue_valid[t]``

``issue_valid[t]`` is the tile's registered issue bit of the same cycle. The tile frees the entry at the end of the select cycle, one cycle before the count rises, and the count therefore cannot exceed the true number of free entries.

``credit_tile[t]`` is written at the end of every cycle as *E*\ :sub:`t` AND (*F*\ :sub:`t` (next) >= 8), where *E*\ :sub:`t` is the core copy of the tile enable in that cycle.

The threshold of eight follows from the worst case. Let *F*\ :sub:`t` (next) be 8 at the end of cycle *s*, so that the credit is still 1 in cycle *s*\ +1. A group dispatched in cycle *c* is steered in cycle *c*\ +1 and may rely on the credit of cycle *c*\ -2. The groups steered in cycles *s*\ +1 to *s*\ +4 may therefore all rely on credits of cycles up to *s*\ +1. That is four groups of at most two micro-ops of the type, eight in all, and the credit of cycle *s*\ +2 is already 0. The testbench holds a tile at eight free entries with the rename lag at its limit.

.. list-table:: Worst case at the threshold, one tile of a type, nothing issues
   :header-rows: 1

   * - cycle
     - credit seen
     - dispatched (relies on)
     - steered
     - *F* after steering
   * - *s*
     - 1
     -
     -
     - 8
   * - *s*\ +1
     - 1
     - 2 (*s*\ -1)
     - 2 (dispatched *s*)
     - 6
   * - *s*\ +2
     - 0
     - 2 (*s*)
     - 2
     - 4
   * - *s*\ +3
     - 0
     - 2 (*s*\ +1)
     - 2
     - 2
   * - *s*\ +4
     - 0
     - none
     - 2
     - 0
   * - *s*\ +5
     - 0
     - none
     - none
     - 0

Tile enables
~~~~~~~~~~~~

The enable of each tile is a ring register in the tile (``ring_enable``). The top passes it through a two-flop synchronizer on ``clk``, held at 0 while the core is in reset, to give *E*\ :sub:`t`. The tile itself ignores its enable and accepts every write that the top steers to it.

A fall of *E*\ :sub:`t` drops the credit at once. The tile stays in steering while *E*\ :sub:`t` was 1 in the current cycle or any of the four before it. It leaves steering four cycles after *E*\ :sub:`t` falls and rejoins it in the cycle in which *E*\ :sub:`t` rises. The last group that can rely on the tile's credit is steered three cycles after its last credit of 1, and still finds the tile in steering.

Steering
~~~~~~~~

D1 handles the six lanes in order. For each valid lane *i* of type *k*, with the pair of tiles *a* = 2\ *k* and *b* = 2\ *k*\ +1:

1. **Source ready.** A source with valid 0 is ready. A valid source whose tag equals the valid destination of an earlier valid lane of the group is not ready (same-group match). Otherwise it is ready if the scoreboard marks its tag ready or if any of the ten spine buses carries its tag with valid 1 in this cycle.
2. **Room.** For tile *t*, let *n*\ :sub:`t` be the number of lanes before *i* in this group that were delivered to *t*. Tile *t* has room if *F*\ :sub:`t` - *n*\ :sub:`t` > 0 and *n*\ :sub:`t` < 2, using *F*\ :sub:`t` from the start of the cycle. It is eligible if it has room and is in steering.
3. **Affinity.** Take the first source, in the order src1, src2, flags, that is valid and not ready. The target is its producer tile *p* from the scoreboard if such a source exists, it is not a same-group match, affinity is enabled in the controller, and *p* serves type *k* and is eligible.
4. **Balance.** Otherwise, if both tiles are eligible, the target is the one with more room (*F* - *n*), and *a* on a tie. If one is eligible, it is the target. If neither is, the target is chosen by room from both tiles as if both were eligible.
5. **Delivery.** The lane is delivered to the target if the target has room. Otherwise it is dropped, which only a breach of the rules for rename can cause.

A delivered lane becomes take 0 of its tile if it is the first delivered to that tile in the group, and take 1 otherwise. The lane registers and the takes of every tile are written at the end of D1.

Scoreboard
~~~~~~~~~~

The scoreboard holds a ready bit and a 3-bit producer tile for each of the 256 registers. Reset sets every ready bit and clears the producer tiles. At the end of every cycle:

- Each valid bus of the spine register (eight port buses and two load buses) sets the ready bit of its tag.
- Each valid lane in D1 with a valid destination clears the ready bit of the destination and records its target as the producer tile, whether or not the lane was delivered.

A clear and a set of one tag in one cycle leave it cleared, because the clear belongs to the younger allocation. D1 reads the scoreboard as it stood at the start of the cycle, and its snoop of the spine buses covers the sets of the same cycle.

Tile
----

Write
~~~~~

In D2 the tile writes take 0 into its lowest free entry and take 1 into the next lowest. Free entries are those with valid 0 at the start of the cycle. The top does not deliver more micro-ops than the tile has free entries.

Each written source takes the ready bit of the lane. The bit is set instead if the tag matches a valid spine input of the tile in this cycle, or a valid local broadcast of this cycle or of either of the two cycles before. This write-port snoop closes the window between the scoreboard read and the entry write. Together with the D1 snoop and the scoreboard, it sees each broadcast at least once.

.. list-table:: Broadcast seen by a micro-op dispatched in cycle c (D1 in c+1, write in c+2)
   :header-rows: 1

   * - broadcast
     - in spine register, cycle
     - seen by
   * - another port, local broadcast in *x* <= *c*\ -2
     - *x*\ +2 <= *c*
     - scoreboard read in D1
   * - another port or a load, spine register in *c*\ +1
     - *c*\ +1
     - D1 snoop
   * - another port or a load, spine register in *c*\ +2
     - *c*\ +2
     - write-port snoop, spine input
   * - same port, local broadcast in *c*\ -1
     - *c*\ +1
     - D1 snoop
   * - same port, local broadcast in *c* to *c*\ +2
     - not delivered to the tile that made it
     - write-port snoop, the last three local broadcasts of the tile
   * - later broadcasts
     -
     - comparators of the stored entry

The local broadcast of cycle *c*\ -1 is in the spine register in *c*\ +1 and so reaches D1 as well. Seeing a broadcast twice does no harm.

Wakeup
~~~~~~

In every cycle each stored source of a valid entry compares its tag with the nine spine inputs and with the local broadcast of the tile in that cycle. A match with valid 1 sets its ready bit at the end of the cycle.

Select
~~~~~~

An entry requests when it is valid and its three ready bits are set. The age matrix gives the oldest requesting entry. Writing entry *j* marks every entry that is valid at the start of the cycle as older than *j*, and clears *j* from every other row. When two entries are written in one cycle, take 0 is older than take 1.

The tile has one result bus. A pending vector holds the tags to be broadcast in the next cycle and the one after. The oldest requesting entry is granted only if the slot of its broadcast is free.

.. list-table::
   :header-rows: 1

   * - latency and destination
     - slot
     - granted when
   * - *L* = 0, or destination not valid
     - none
     - always
   * - *L* = 1
     - this cycle
     - no tag is pending for this cycle
   * - *L* = 2
     - next cycle
     - no tag is pending for the next cycle
   * - *L* = 3
     - the cycle after next
     - always

If the oldest request is refused, nothing issues in that cycle. No new slot is taken, and the pending tags drain within three cycles with issue still oldest-first. This is the one exception to the one-tile latency. A dependent that becomes ready while a longer-latency result of the same port holds the slot waits for the slot, together with every younger request.

The local broadcast of cycle *N* is the tag of the micro-op granted in *N* when it has *L* = 1 and a valid destination, and otherwise the tag pending for *N*. The grant moves a tag with *L* = 2 into the slot of *N*\ +1 and one with *L* = 3 into the slot of *N*\ +2.

Issue and result
~~~~~~~~~~~~~~~~

At the end of the grant cycle the granted entry's payload is written into the issue registers with ``issue_valid`` set, and the entry is freed. ``result_valid`` is written at the end of every cycle with the valid bit of the cycle's local broadcast, and ``result_tag`` with its tag when that bit is 1. ``issue_valid`` of a tile is also its free signal to the count in the top.

Tag spine
---------

The spine register holds ten buses. It is built as two equal banks that load the same values, one for each half of the die. Their valid bits are written at the end of every cycle, and their tags when the incoming valid bit is 1. Port bus *p* takes ``result_*`` of tile *p*. Load bus *l* takes the load-tag register of ``tag_in_*`` lane *l*, which is written from the pins in the same way and stands midway along the spine. ``tag_out_*`` of port *p* is port bus *p* of the spine register. The spine register feeds the spine inputs of the tiles, the scoreboard sets and the D1 snoop.

Ring
----

Packets
~~~~~~~

The ring carries one packet per ring cycle through the controller (hop 0) and then tiles 0 to 7 (hops 1 to 8), each one register stage. ``ring_out_*`` is the stage register of tile 7, and a packet that enters in ring cycle *r* leaves in ring cycle *r*\ +9.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - a packet is present
   * - done
     - 1
     - a node has answered it
   * - write
     - 1
     - 1 for a write, 0 for a read
   * - hop
     - 4
     - nodes still to pass before the addressed one
   * - addr
     - 4
     - register address in the node
   * - data
     - 16
     - write data, or read data in the answer

A node takes the packet from the previous stage (the controller from ``ring_in_*``) and writes its stage register at the end of every ring cycle as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - packet
     - stage register
   * - valid 0
     - valid 0, other fields held
   * - done 1
     - the packet unchanged
   * - hop not 0
     - the packet with hop less one
   * - hop 0, write
     - the packet with done 1 and its data unchanged. The register is updated if it is writable.
   * - hop 0, read
     - the packet with done 1 and the value of the register as its data

Reserved bits and addresses read 0, and writes to them are ignored. A packet with hop 9 or more leaves with done 0. Back-to-back packets are handled in order, one per ring cycle per node, and a read that follows a write to the same register returns the new value. No node waits on the core, and an access while the core is in reset is answered in the same stage.

Registers
~~~~~~~~~

.. list-table:: Controller, hop 0
   :header-rows: 1

   * - addr
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0
     - CONTROL
     - 0
     - read, write
     - 1
     - affinity (1 lets steering place a consumer in the tile of its producer)
   * - 1
     - STATUS
     - 0
     - read
     - 0
     - ``core_in_reset``, the core reset synchronized into the ring domain
   * - 1
     - STATUS
     - 15:8
     - read
     - 0 after a reset of both domains
     - copy of ``credit_tile``

.. list-table:: Tile *t*, hop *t*\ +1
   :header-rows: 1

   * - addr
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0
     - CONTROL
     - 0
     - read, write
     - 1
     - enable (1 lets the top steer to the tile and show its credit)
   * - 1
     - STATUS
     - 5:0
     - read
     - 0 after a reset of both domains
     - occupancy, the number of valid entries in the tile

Crossings
~~~~~~~~~

- The affinity bit and the tile enables reach ``clk`` through two-flop synchronizers, held at their reset values (affinity 1, enables 0) while the core is in reset.
- ``core_in_reset`` is a ``clk`` register that follows the inverted synchronized core reset. It reaches ``ring_clk`` through a two-flop synchronizer that resets to 0 with the ring.
- The credit copy (controller) and the occupancy (tiles) are copied into ``ring_clk`` shadow registers by a free-running handshake, described below.
- While both clocks run, a STATUS read returns a copy at most eight ring cycles old, counted in ring cycles up to the end of the one in which the node answers, so a stop of ``ring_clk`` adds nothing. While the core is in reset it returns the copy taken last, which is 0 once a copy has been taken during the reset.

The core side of the handshake has a two-flop synchronizer of *req*, the flip-flop *ack*, a hold register and a flag that follows the inverted synchronized core reset one ``clk`` cycle later. The ring side has the flip-flops *req* and *primed*, and two-flop synchronizers of *ack* and of the flag. At every ``clk`` edge where the synchronized *req* differs from *ack*, *ack* takes the synchronized *req*, and the hold register takes the current value (the registered ``credit_tile``, or the count of valid entries at the start of the cycle), or 0 while the core is in reset. At every ``ring_clk`` edge where the synchronized *ack* equals *req*, *req* is inverted and *primed* is set, and the shadow takes the hold register if *primed* was already set.

A reset of one domain alone does not stop the handshake, and none of its synchronizers is reset. While the core is in reset, *ack* follows the synchronized *req* at every edge and the hold register takes 0 as above. While the ring is in reset, *req*, *primed* and the shadow update as above. Only at a ``ring_clk`` edge where the synchronized ring reset is low and the synchronized flag is set are *req*, *primed* and the shadow cleared. With both pins low this happens by the fourth ring edge, and the synchronized ring reset stays low for two ring edges after its pin rises. Both pins must therefore be held low together for at least three ring cycles after power-up. After both domains have been in reset together, a STATUS read therefore returns 0 until the second request has been answered, which is at most the first six ring cycles after the ring reset is released.

Conflicts
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two lanes of a group into one tile
     - Both are delivered if the tile has room for each, counting the earlier lane. The earlier lane is take 0, is written into the lower entry and is older in the age matrix.
   * - a third lane of a group into one tile
     - The tile has no room for it. It goes to the other tile of the pair if that one has room, and is dropped otherwise.
   * - consumer and producer in one group
     - The source of the consumer is not ready and gives no affinity. The stored entry sees the broadcast of the producer.
   * - clear and set of one scoreboard tag in one cycle
     - The tag is left cleared.
   * - two lanes of one group with the same destination tag (a breach of the rules for rename)
     - The scoreboard records the target of the younger lane.
   * - two writes into one tile in one cycle
     - The two lowest free entries are written, take 0 into the lower.
   * - a grant and a write in one cycle
     - The granted entry stays valid until the end of the cycle, and the write takes another entry.
   * - oldest request whose result slot is taken
     - Nothing issues in the cycle.
   * - back-to-back ring packets
     - They are handled in order, one per ring cycle.
   * - ring access while the core is in reset
     - It is answered from ring-domain state, and STATUS shows ``core_in_reset``.
   * - tile disabled while micro-ops are on their way to it
     - The credit drops at once. The tile stays in steering for four more cycles, and every steered micro-op is written.

Scan and test
-------------

Each level has one chain per clock domain. Chain 0 holds the ``clk`` flip-flops and chain 1 the ``ring_clk`` flip-flops. At the top each chain runs from ``scan_in`` through tiles 0 to 7 in order and then through the flip-flops of the top to ``scan_out``. The chains invert on the way, because the scan flip-flop of the PDK has only an inverted output. The flip-flops of the reset synchronizers are on no chain.

``scan_en`` selects the scan input of every scan flip-flop and forces every clock gate open. ``test_mode`` makes each reset synchronizer pass its pin through, and the tester then controls the resets from the pins. The tile has ``test_mode`` as a port only, to match the scan interface of the top, and reads it nowhere.

Port timing
-----------

The block is timed in two modes. Capture with ``scan_en`` at 0 and ``test_mode`` at 1 is not one of them.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``ring_clk``
   * - ``func``
     - 0
     - 0
     - 1.111 ns (0.9 GHz)
     - 5 ns, asynchronous to ``clk``
   * - ``shift``
     - 1 (case analysis)
     - 1 (case analysis)
     - 10 ns (100 MHz)
     - 10 ns

Timing is checked at SS (0.63 V, 100 C) and at FF with minimum RC. Setup uncertainty is 33 ps and hold uncertainty 8 ps, with 5% on-chip variation early and late on cells and nets. Every input is driven by ``BUFx2_ASAP7_75t_R``. Outputs are loaded with 3 fF, and ``tag_out_*`` with 10 fF. Every minimum delay is 0.

The budgets count from the mean clock arrival at the port registers of the block, not from its clock pin. Paths of the chip to and from the block must therefore add that latency.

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

The tile budgets hold only between the tile and the top. They are listed for a reuse of the tile views.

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

Paths between ``clk`` and ``ring_clk`` are bounded to 1,111 ps in both modes and have no hold check.
