Sanya-RS integration notes
==========================

These notes are for the chip team that places ``sanya_rs`` in the core. The behaviour at the ports is specified in ``interface.rst``.

Hookup
------

- Rename drives ``dispatch_*`` from registers and must keep to the rules for rename in ``interface.rst``. The credit may be registered once more in rename, but a credit older than two cycles must not be used.
- The execution ports take ``issue_*`` without backpressure. A port sees at most one micro-op per cycle.
- The load-store unit drives one ``tag_in_*`` bus per load return, once per load.
- The core's register ring connects ``ring_in_*`` and ``ring_out_*``. A packet reaches the controller with hop 0 and tile *t* with hop *t*\ +1, and comes back nine ring cycles later.
- ``rst_n`` and ``ring_rst_n`` may be asserted at any time, alone or together. Each is released synchronously inside the block.
- ``scan_en`` and ``test_mode`` are 0 in functional use. Chain 0 is shifted on ``clk`` and chain 1 on ``ring_clk``, both at up to 100 MHz.

Timing budgets at the pins
--------------------------

All budgets are at the slow corner and count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``dispatch_*``
     - ``clk``
     - 555 ps input delay
   * - ``credit_tile``
     - ``clk``
     - 500 ps output delay
   * - ``issue_*``
     - ``clk``
     - 445 ps output delay
   * - ``tag_in_*``
     - ``clk``
     - 720 ps input delay
   * - ``tag_out_*``
     - ``clk``
     - 720 ps output delay, 10 fF load
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns each way
   * - others
     - their clock
     - half the period

Physical
--------

- Dispatch, credits, ring, clocks, resets and scan pins are on the west edge. Issue and tag pins are on the east edge, where the execution units abut.
- Signals use M1 to M7. M8 and M9 carry power only. VDD and VSS bumps sit in a checkerboard on a 50 um grid over the whole outline, each a 25 um square on M9, and the block's grid is fed only through them.
- The static IR budget of 3% per rail at 1.25 times the virus power is split 2.0% for the top and 0.4% for the tile at the virus power.

Views
-----

``make tile`` writes the tile's GDS, LEF and Liberty for the slow, typical and fast corners under ``build/sanya_tile/``. The top's hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are made by the top flow once the top is routed, which has not happened yet.
