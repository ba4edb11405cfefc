Tile Metal4 stripe pitch
========================

The Metal4 stripes of the tile's grid were placed at 25.2 um in place of 50.4 um, and the tile was built again from the floorplan. Everything else was as in run 01.

The estimated static drop fell by half, with the same estimate as in run 01 (typical corner, input activity 0.2).

.. code-block:: text

   Net VDD  Worstcase IR drop: 6.20e-03 V  Percentage drop : 0.52 %
   Net VSS  Worstcase IR drop: 4.80e-03 V  Percentage drop : 0.40 %

The extra stripes took Metal4 capacity, and the global route now ended over the adjusted capacity, mostly on Metal2.

.. code-block:: text

   Metal2           27694         19775           71.41%             0 /  1 /  9
   Metal4           68808         33283           48.37%             0 /  1 /  2
   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.

The detailed router still closed (162, 27, 7, 1, then 0 violations). Sign-off passed every layout check that it could run on this layout: slack, clocks, electrical rules, placement, grid, antenna, routing, DRC (main and extra rules) and LVS. Because the global route must end without overflow, Metal2's adjustment was lowered for the next run (run 03). With no signal layer above Metal4, Metal2 carries half the vertical wiring.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - this run
   * - setup slack, slow corner (sign-off)
     - +0.356 ns
     - +0.362 ns
   * - hold slack, fast corner (sign-off)
     - +0.066 ns
     - +0.081 ns
   * - clock latency and skew (sign-off)
     - 1.071 ns, 0.062 ns
     - 1.160 ns, 0.076 ns
   * - global route overflow
     - 0
     - 11 tracks
   * - estimated drop, VDD
     - 1.08%
     - 0.52%

Unchecked: power and drop by sign-off, which need the workload.
