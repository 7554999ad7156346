Static IR drop by instance
==========================

Each row gives the worst static drop of one rail at 1.25 times the virus power, against 3% of 0.7 V (21.0 mV). For a tile instance the drop is the worst drop of the top grid at the supply pins of the instance plus the worst drop inside the tile, which the tile run computes with the tile fed at its supply pins. The sum bounds the drop of every cell in that instance, and its place is the worst tile cell as placed in that instance. Both parts are given at the virus power. Bump centres are in tile coordinates (x from the west edge, y from the pin edge), and places are in die coordinates (um).

.. list-table:: Static IR drop at 1.25 times the virus power
   :header-rows: 1

   * - rail
     - instance
     - bumps of the rail over it (um)
     - top part at the pins
     - tile part
     - worst drop
     - worst drop (% of VDD)
     - place of the worst (um)
     - within 3%
   * - VDD
     - ``gen_tile[0].u_tile``
     - (92.41, 19.76)
     - 6.54 mV (0.93%)
     - 2.02 mV (0.29%)
     - 10.70 mV
     - 1.53%
     - (138.65, 112.05)
     - yes
   * - VDD
     - ``gen_tile[1].u_tile``
     - (67.35, 19.76)
     - 5.13 mV (0.73%)
     - 2.02 mV (0.29%)
     - 8.95 mV
     - 1.28%
     - (163.70, 49.95)
     - yes
   * - VDD
     - ``gen_tile[2].u_tile``
     - (35.16, 19.76), (135.16, 19.76)
     - 8.47 mV (1.21%)
     - 2.02 mV (0.29%)
     - 13.12 mV
     - 1.87%
     - (295.89, 112.05)
     - yes
   * - VDD
     - ``gen_tile[3].u_tile``
     - (10.10, 19.76), (110.10, 19.76)
     - 8.62 mV (1.23%)
     - 2.02 mV (0.29%)
     - 13.31 mV
     - 1.90%
     - (320.95, 49.95)
     - yes
   * - VDD
     - ``gen_tile[4].u_tile``
     - (77.91, 19.76)
     - 4.75 mV (0.68%)
     - 2.02 mV (0.29%)
     - 8.47 mV
     - 1.21%
     - (453.14, 112.05)
     - yes
   * - VDD
     - ``gen_tile[5].u_tile``
     - (52.86, 19.76)
     - 7.03 mV (1.00%)
     - 2.02 mV (0.29%)
     - 11.32 mV
     - 1.62%
     - (478.20, 49.95)
     - yes
   * - VDD
     - ``gen_tile[6].u_tile``
     - (20.66, 19.76), (120.66, 19.76)
     - 8.40 mV (1.20%)
     - 2.02 mV (0.29%)
     - 13.03 mV
     - 1.86%
     - (610.39, 112.05)
     - yes
   * - VDD
     - ``gen_tile[7].u_tile``
     - (95.61, 19.76)
     - 7.12 mV (1.02%)
     - 2.02 mV (0.29%)
     - 11.43 mV
     - 1.63%
     - (635.44, 49.95)
     - yes
   * - VDD
     - top cells
     - all 24
     - 8.75 mV (1.25%)
     - none
     - 10.94 mV
     - 1.56%
     - (411.83, 82.35)
     - yes
   * - VSS
     - ``gen_tile[0].u_tile``
     - (42.41, 19.76), (142.41, 19.76)
     - 9.11 mV (1.30%)
     - 1.69 mV (0.24%)
     - 13.50 mV
     - 1.93%
     - (141.45, 111.78)
     - yes
   * - VSS
     - ``gen_tile[1].u_tile``
     - (17.35, 19.76), (117.35, 19.76)
     - 8.29 mV (1.18%)
     - 1.69 mV (0.24%)
     - 12.48 mV
     - 1.78%
     - (166.51, 50.22)
     - yes
   * - VSS
     - ``gen_tile[2].u_tile``
     - (85.16, 19.76)
     - 5.77 mV (0.82%)
     - 1.69 mV (0.24%)
     - 9.32 mV
     - 1.33%
     - (298.70, 111.78)
     - yes
   * - VSS
     - ``gen_tile[3].u_tile``
     - (60.10, 19.76)
     - 5.42 mV (0.77%)
     - 1.69 mV (0.24%)
     - 8.89 mV
     - 1.27%
     - (323.76, 50.22)
     - yes
   * - VSS
     - ``gen_tile[4].u_tile``
     - (27.91, 19.76), (127.91, 19.76)
     - 9.56 mV (1.37%)
     - 1.69 mV (0.24%)
     - 14.07 mV
     - 2.01%
     - (455.95, 111.78)
     - yes
   * - VSS
     - ``gen_tile[5].u_tile``
     - (2.86, 19.76), (102.86, 19.76)
     - 7.49 mV (1.07%)
     - 1.69 mV (0.24%)
     - 11.47 mV
     - 1.64%
     - (481.00, 50.22)
     - yes
   * - VSS
     - ``gen_tile[6].u_tile``
     - (70.66, 19.76)
     - 5.08 mV (0.73%)
     - 1.69 mV (0.24%)
     - 8.47 mV
     - 1.21%
     - (613.20, 111.78)
     - yes
   * - VSS
     - ``gen_tile[7].u_tile``
     - (45.61, 19.76), (145.61, 19.76)
     - 7.28 mV (1.04%)
     - 1.69 mV (0.24%)
     - 11.22 mV
     - 1.60%
     - (638.25, 50.22)
     - yes
   * - VSS
     - top cells
     - all 24
     - 210.66 mV (30.09%)
     - none
     - 263.32 mV
     - 37.62%
     - (513.11, 110.16)
     - no

Drop maps
---------

Each map shows one rail at 1.25 times the virus power, at 0.27 um a pixel for the tile and 1 um for the top. The colour runs linearly from pale yellow at the lowest figure of the caption to dark red at the highest, as in the bar under the map, and grey holds no cell. A black ring marks the worst cell that draws current. VDD bumps are outlined in blue and VSS bumps in green, and tile outlines are dark grey. In the top map each tile area shows the worst top drop at the supply pins of that instance.

.. figure:: ../runs/ir_tile_VDD.png

   VDD of ``gen_tile[3].u_tile`` (MX at (302.400, 0.540) um), the instance with the worst top drop on VDD at its pins. The map adds the 10.78 mV of the top at the pins to the tile drop. Lowest 10.78 mV, highest 13.31 mV. Runs ``sanya_tile_t7`` and ``sanya_rs_p16``.

.. figure:: ../runs/ir_top_VDD.png

   VDD of the top. Lowest 0.07 mV, highest 10.94 mV. Runs ``sanya_tile_t7`` and ``sanya_rs_p16``.

.. figure:: ../runs/ir_tile_VSS.png

   VSS of ``gen_tile[4].u_tile`` (R0 at (434.592, 111.240) um), the instance with the worst top drop on VSS at its pins. The map adds the 11.96 mV of the top at the pins to the tile drop. Lowest 11.96 mV, highest 14.07 mV. Runs ``sanya_tile_t7`` and ``sanya_rs_p16``.

.. figure:: ../runs/ir_top_VSS.png

   VSS of the top. Lowest 0.02 mV, highest 263.32 mV. Runs ``sanya_tile_t7`` and ``sanya_rs_p16``.

This page is generated by ``make ir-instances`` from the sign-off runs ``build/signoff/sanya_tile_t7`` (tile, SIGNOFF PASS) and ``build/signoff/sanya_rs_p16`` (top, SIGNOFF OPEN).
