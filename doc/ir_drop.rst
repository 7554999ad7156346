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
     - (92.40, 19.76)
     - 6.58 mV (0.94%)
     - 1.90 mV (0.27%)
     - 10.60 mV
     - 1.51%
     - (141.62, 112.05)
     - yes
   * - VDD
     - ``gen_tile[1].u_tile``
     - (67.35, 19.76)
     - 5.11 mV (0.73%)
     - 1.90 mV (0.27%)
     - 8.77 mV
     - 1.25%
     - (166.67, 49.95)
     - yes
   * - VDD
     - ``gen_tile[2].u_tile``
     - (35.59, 19.76), (135.59, 19.76)
     - 8.48 mV (1.21%)
     - 1.90 mV (0.27%)
     - 12.97 mV
     - 1.85%
     - (298.43, 112.05)
     - yes
   * - VDD
     - ``gen_tile[3].u_tile``
     - (10.53, 19.76), (110.53, 19.76)
     - 8.75 mV (1.25%)
     - 1.90 mV (0.27%)
     - 13.31 mV
     - 1.90%
     - (323.49, 49.95)
     - yes
   * - VDD
     - ``gen_tile[4].u_tile``
     - (78.77, 19.76)
     - 4.82 mV (0.69%)
     - 1.90 mV (0.27%)
     - 8.40 mV
     - 1.20%
     - (455.25, 112.05)
     - yes
   * - VDD
     - ``gen_tile[5].u_tile``
     - (53.72, 19.76)
     - 6.89 mV (0.98%)
     - 1.90 mV (0.27%)
     - 10.98 mV
     - 1.57%
     - (480.30, 49.95)
     - yes
   * - VDD
     - ``gen_tile[6].u_tile``
     - (21.96, 19.76), (121.96, 19.76)
     - 8.44 mV (1.21%)
     - 1.90 mV (0.27%)
     - 12.92 mV
     - 1.85%
     - (612.06, 112.05)
     - yes
   * - VDD
     - ``gen_tile[7].u_tile``
     - (96.90, 19.76)
     - 7.35 mV (1.05%)
     - 1.90 mV (0.27%)
     - 11.55 mV
     - 1.65%
     - (637.12, 49.95)
     - yes
   * - VDD
     - top cells
     - all 24
     - 9.37 mV (1.34%)
     - none
     - 11.71 mV
     - 1.67%
     - (223.29, 52.11)
     - yes
   * - VSS
     - ``gen_tile[0].u_tile``
     - (42.40, 19.76), (142.40, 19.76)
     - 9.15 mV (1.31%)
     - 1.72 mV (0.25%)
     - 13.58 mV
     - 1.94%
     - (141.34, 111.78)
     - yes
   * - VSS
     - ``gen_tile[1].u_tile``
     - (17.35, 19.76), (117.35, 19.76)
     - 8.28 mV (1.18%)
     - 1.72 mV (0.25%)
     - 12.50 mV
     - 1.79%
     - (166.40, 50.22)
     - yes
   * - VSS
     - ``gen_tile[2].u_tile``
     - (85.59, 19.76)
     - 6.00 mV (0.86%)
     - 1.72 mV (0.25%)
     - 9.64 mV
     - 1.38%
     - (298.16, 111.78)
     - yes
   * - VSS
     - ``gen_tile[3].u_tile``
     - (60.53, 19.76)
     - 5.33 mV (0.76%)
     - 1.72 mV (0.25%)
     - 8.80 mV
     - 1.26%
     - (323.22, 50.22)
     - yes
   * - VSS
     - ``gen_tile[4].u_tile``
     - (28.77, 19.76), (128.77, 19.76)
     - 9.54 mV (1.36%)
     - 1.72 mV (0.25%)
     - 14.07 mV
     - 2.01%
     - (454.98, 111.78)
     - yes
   * - VSS
     - ``gen_tile[5].u_tile``
     - (3.72, 19.76), (103.72, 19.76)
     - 7.54 mV (1.08%)
     - 1.72 mV (0.25%)
     - 11.57 mV
     - 1.65%
     - (480.03, 50.22)
     - yes
   * - VSS
     - ``gen_tile[6].u_tile``
     - (71.96, 19.76)
     - 5.44 mV (0.78%)
     - 1.72 mV (0.25%)
     - 8.95 mV
     - 1.28%
     - (611.79, 111.78)
     - yes
   * - VSS
     - ``gen_tile[7].u_tile``
     - (46.90, 19.76), (146.90, 19.76)
     - 7.20 mV (1.03%)
     - 1.72 mV (0.25%)
     - 11.14 mV
     - 1.59%
     - (636.85, 50.22)
     - yes
   * - VSS
     - top cells
     - all 24
     - 274.15 mV (39.16%)
     - none
     - 342.69 mV
     - 48.96%
     - (226.48, 51.84)
     - no

Drop maps
---------

Each map shows one rail at 1.25 times the virus power, at 0.27 um a pixel for the tile and 1 um for the top. The colour runs linearly from pale yellow at the lowest figure of the caption to dark red at the highest, as in the bar under the map, and grey holds no cell. A black ring marks the worst cell that draws current. VDD bumps are outlined in blue and VSS bumps in green, and tile outlines are dark grey. In the top map each tile area shows the worst top drop at the supply pins of that instance.

.. figure:: ../runs/ir_tile_VDD.png

   VDD of ``gen_tile[3].u_tile`` (MX at (301.968, 0.540) um), the instance with the worst top drop on VDD at its pins. The map adds the 10.94 mV of the top at the pins to the tile drop. Lowest 10.94 mV, highest 13.31 mV. Runs ``sanya_tile`` and ``sanya_rs``.

.. figure:: ../runs/ir_top_VDD.png

   VDD of the top. Lowest 0.13 mV, highest 11.71 mV. Runs ``sanya_tile`` and ``sanya_rs``.

.. figure:: ../runs/ir_tile_VSS.png

   VSS of ``gen_tile[4].u_tile`` (R0 at (433.728, 111.240) um), the instance with the worst top drop on VSS at its pins. The map adds the 11.93 mV of the top at the pins to the tile drop. Lowest 11.93 mV, highest 14.07 mV. Runs ``sanya_tile`` and ``sanya_rs``.

.. figure:: ../runs/ir_top_VSS.png

   VSS of the top. Lowest 0.02 mV, highest 342.69 mV. Runs ``sanya_tile`` and ``sanya_rs``.

This page is generated by ``make ir-instances`` from the sign-off runs ``build/signoff/sanya_tile`` (tile, SIGNOFF PASS) and ``build/signoff/sanya_rs`` (top).
