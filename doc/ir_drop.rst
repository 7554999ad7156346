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
     - 10.71 mV
     - 1.53%
     - (138.65, 112.05)
     - yes
   * - VDD
     - ``gen_tile[1].u_tile``
     - (67.35, 19.76)
     - 5.14 mV (0.73%)
     - 2.02 mV (0.29%)
     - 8.95 mV
     - 1.28%
     - (163.70, 49.95)
     - yes
   * - VDD
     - ``gen_tile[2].u_tile``
     - (35.16, 19.76), (135.16, 19.76)
     - 8.48 mV (1.21%)
     - 2.02 mV (0.29%)
     - 13.14 mV
     - 1.88%
     - (295.89, 112.05)
     - yes
   * - VDD
     - ``gen_tile[3].u_tile``
     - (10.10, 19.76), (110.10, 19.76)
     - 8.63 mV (1.23%)
     - 2.02 mV (0.29%)
     - 13.31 mV
     - 1.90%
     - (320.95, 49.95)
     - yes
   * - VDD
     - ``gen_tile[4].u_tile``
     - (77.91, 19.76)
     - 4.76 mV (0.68%)
     - 2.02 mV (0.29%)
     - 8.48 mV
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
     - 8.79 mV (1.26%)
     - none
     - 10.99 mV
     - 1.57%
     - (583.90, 111.51)
     - yes
   * - VSS
     - ``gen_tile[0].u_tile``
     - (42.41, 19.76), (142.41, 19.76)
     - 9.12 mV (1.30%)
     - 1.69 mV (0.24%)
     - 13.52 mV
     - 1.93%
     - (141.45, 111.78)
     - yes
   * - VSS
     - ``gen_tile[1].u_tile``
     - (17.35, 19.76), (117.35, 19.76)
     - 8.30 mV (1.19%)
     - 1.69 mV (0.24%)
     - 12.49 mV
     - 1.78%
     - (166.51, 50.22)
     - yes
   * - VSS
     - ``gen_tile[2].u_tile``
     - (85.16, 19.76)
     - 5.77 mV (0.82%)
     - 1.69 mV (0.24%)
     - 9.33 mV
     - 1.33%
     - (298.70, 111.78)
     - yes
   * - VSS
     - ``gen_tile[3].u_tile``
     - (60.10, 19.76)
     - 5.42 mV (0.78%)
     - 1.69 mV (0.24%)
     - 8.90 mV
     - 1.27%
     - (323.76, 50.22)
     - yes
   * - VSS
     - ``gen_tile[4].u_tile``
     - (27.91, 19.76), (127.91, 19.76)
     - 9.57 mV (1.37%)
     - 1.69 mV (0.24%)
     - 14.09 mV
     - 2.01%
     - (455.95, 111.78)
     - yes
   * - VSS
     - ``gen_tile[5].u_tile``
     - (2.86, 19.76), (102.86, 19.76)
     - 7.49 mV (1.07%)
     - 1.69 mV (0.24%)
     - 11.48 mV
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
     - 188.10 mV (26.87%)
     - none
     - 235.12 mV
     - 33.59%
     - (229.28, 51.84)
     - no

Drop maps
---------

Each map shows one rail at 1.25 times the virus power, at 0.27 um a pixel for the tile and 1 um for the top. The colour runs linearly from pale yellow at the lowest figure of the caption to dark red at the highest, as in the bar under the map, and grey holds no cell. A black ring marks the worst cell that draws current. VDD bumps are outlined in blue and VSS bumps in green, and tile outlines are dark grey. In the top map each tile area shows the worst top drop at the supply pins of that instance.

.. figure:: ../runs/ir_tile_VDD.png

   VDD of ``gen_tile[3].u_tile`` (MX at (302.400, 0.540) um), the instance with the worst top drop on VDD at its pins. The map adds the 10.78 mV of the top at the pins to the tile drop. Lowest 10.78 mV, highest 13.31 mV. Runs ``sanya_tile`` and ``sanya_rs``.

.. figure:: ../runs/ir_top_VDD.png

   VDD of the top. Lowest 0.06 mV, highest 10.99 mV. Runs ``sanya_tile`` and ``sanya_rs``.

.. figure:: ../runs/ir_tile_VSS.png

   VSS of ``gen_tile[4].u_tile`` (R0 at (434.592, 111.240) um), the instance with the worst top drop on VSS at its pins. The map adds the 11.97 mV of the top at the pins to the tile drop. Lowest 11.97 mV, highest 14.09 mV. Runs ``sanya_tile`` and ``sanya_rs``.

.. figure:: ../runs/ir_top_VSS.png

   VSS of the top. Lowest 0.02 mV, highest 235.12 mV. Runs ``sanya_tile`` and ``sanya_rs``.

This page is generated by ``make ir-instances`` from the sign-off runs ``build/signoff/sanya_tile`` (tile, SIGNOFF PASS) and ``build/signoff/sanya_rs`` (top, SIGNOFF OPEN).
