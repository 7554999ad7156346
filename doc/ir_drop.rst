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
     - (16.54, 19.76), (116.54, 19.76)
     - 8.61 mV (1.23%)
     - 1.90 mV (0.27%)
     - 13.14 mV
     - 1.88%
     - (141.62, 112.05)
     - yes
   * - VDD
     - ``gen_tile[1].u_tile``
     - (91.49, 19.76)
     - 7.07 mV (1.01%)
     - 1.90 mV (0.27%)
     - 11.21 mV
     - 1.60%
     - (166.67, 49.95)
     - yes
   * - VDD
     - ``gen_tile[2].u_tile``
     - (59.73, 19.76)
     - 5.88 mV (0.84%)
     - 1.90 mV (0.27%)
     - 9.72 mV
     - 1.39%
     - (298.43, 112.05)
     - yes
   * - VDD
     - ``gen_tile[3].u_tile``
     - (34.67, 19.76), (134.67, 19.76)
     - 8.95 mV (1.28%)
     - 1.90 mV (0.27%)
     - 13.56 mV
     - 1.94%
     - (323.49, 49.95)
     - yes
   * - VDD
     - ``gen_tile[4].u_tile``
     - (2.91, 19.76), (102.91, 19.76)
     - 8.03 mV (1.15%)
     - 1.90 mV (0.27%)
     - 12.41 mV
     - 1.77%
     - (455.25, 112.05)
     - yes
   * - VDD
     - ``gen_tile[5].u_tile``
     - (77.86, 19.76)
     - 5.16 mV (0.74%)
     - 1.90 mV (0.27%)
     - 8.82 mV
     - 1.26%
     - (480.30, 49.95)
     - yes
   * - VDD
     - ``gen_tile[6].u_tile``
     - (46.10, 19.76), (146.10, 19.76)
     - 7.60 mV (1.09%)
     - 1.90 mV (0.27%)
     - 11.87 mV
     - 1.70%
     - (612.06, 112.05)
     - yes
   * - VDD
     - ``gen_tile[7].u_tile``
     - (21.04, 19.76), (121.04, 19.76)
     - 8.97 mV (1.28%)
     - 1.90 mV (0.27%)
     - 13.59 mV
     - 1.94%
     - (637.12, 49.95)
     - yes
   * - VDD
     - top cells
     - all 23
     - 14.36 mV (2.05%)
     - none
     - 17.95 mV
     - 2.56%
     - (118.39, 112.05)
     - yes
   * - VSS
     - ``gen_tile[0].u_tile``
     - (66.54, 19.76)
     - 5.20 mV (0.74%)
     - 1.72 mV (0.25%)
     - 8.64 mV
     - 1.23%
     - (141.34, 111.78)
     - yes
   * - VSS
     - ``gen_tile[1].u_tile``
     - (41.49, 19.76), (141.49, 19.76)
     - 7.93 mV (1.13%)
     - 1.72 mV (0.25%)
     - 12.06 mV
     - 1.72%
     - (166.40, 50.22)
     - yes
   * - VSS
     - ``gen_tile[2].u_tile``
     - (9.73, 19.76), (109.73, 19.76)
     - 9.34 mV (1.33%)
     - 1.72 mV (0.25%)
     - 13.82 mV
     - 1.97%
     - (298.16, 111.78)
     - yes
   * - VSS
     - ``gen_tile[3].u_tile``
     - (84.67, 19.76)
     - 5.56 mV (0.79%)
     - 1.72 mV (0.25%)
     - 9.09 mV
     - 1.30%
     - (323.22, 50.22)
     - yes
   * - VSS
     - ``gen_tile[4].u_tile``
     - (52.91, 19.76)
     - 7.75 mV (1.11%)
     - 1.72 mV (0.25%)
     - 11.84 mV
     - 1.69%
     - (454.98, 111.78)
     - yes
   * - VSS
     - ``gen_tile[5].u_tile``
     - (27.86, 19.76), (127.86, 19.76)
     - 8.30 mV (1.19%)
     - 1.72 mV (0.25%)
     - 12.53 mV
     - 1.79%
     - (480.03, 50.22)
     - yes
   * - VSS
     - ``gen_tile[6].u_tile``
     - (96.10, 19.76)
     - 8.23 mV (1.18%)
     - 1.72 mV (0.25%)
     - 12.44 mV
     - 1.78%
     - (611.79, 111.78)
     - yes
   * - VSS
     - ``gen_tile[7].u_tile``
     - (71.04, 19.76)
     - 4.84 mV (0.69%)
     - 1.72 mV (0.25%)
     - 8.20 mV
     - 1.17%
     - (636.85, 50.22)
     - yes
   * - VSS
     - top cells
     - all 22
     - 197.92 mV (28.28%)
     - none
     - 247.41 mV
     - 35.34%
     - (517.16, 110.16)
     - no

Drop maps
---------

Each map shows one rail at 1.25 times the virus power, at 0.27 um a pixel for the tile and 1 um for the top. The colour runs linearly from pale yellow at the lowest figure of the caption to dark red at the highest, as in the bar under the map, and grey holds no cell. A black ring marks the worst cell that draws current. VDD bumps are outlined in blue and VSS bumps in green, and tile outlines are dark grey. In the top map each tile area shows the worst top drop at the supply pins of that instance.

.. figure:: ../runs/ir_tile_VDD.png

   VDD of ``gen_tile[7].u_tile`` (MX at (615.600, 0.540) um), the instance with the worst top drop on VDD at its pins. The map adds the 11.21 mV of the top at the pins to the tile drop. Lowest 11.21 mV, highest 13.59 mV. Runs ``sanya_tile`` and ``sanya_rs``.

.. figure:: ../runs/ir_top_VDD.png

   VDD of the top. Lowest 0.02 mV, highest 17.95 mV. Runs ``sanya_tile`` and ``sanya_rs``.

.. figure:: ../runs/ir_tile_VSS.png

   VSS of ``gen_tile[2].u_tile`` (R0 at (276.912, 111.240) um), the instance with the worst top drop on VSS at its pins. The map adds the 11.67 mV of the top at the pins to the tile drop. Lowest 11.67 mV, highest 13.82 mV. Runs ``sanya_tile`` and ``sanya_rs``.

.. figure:: ../runs/ir_top_VSS.png

   VSS of the top. Lowest 0.09 mV, highest 247.41 mV. Runs ``sanya_tile`` and ``sanya_rs``.

This page is generated by ``make ir-instances`` from the sign-off runs ``build/signoff/sanya_tile`` (tile, SIGNOFF PASS) and ``build/signoff/sanya_rs`` (top, SIGNOFF FAIL).
