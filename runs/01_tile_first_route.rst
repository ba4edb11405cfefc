Tile first route
================

The placed tile was taken through the new back-end stages: clock tree (fanout 8 at the leaves, ``-max_skew`` 0.1 ns), setup and hold repair at the slow and fast corners with a hold margin of 0.05 ns, global route with layer adjustments of 0.65 on Metal2 and 0.15 on Metal3 and Metal4, antenna repair, detailed route at eight threads, fill cells and the final DEF (``make route-tile``). The sign-off timing group was run on the result.

The tree has 302 buffers in six levels for 1,246 registers behind 63 clock gates, and the router ended with no violation after its third pass.

.. code-block:: text

   [INFO CTS-0901]  Latency 1017.7 - 1064.8 ps, skew 47.1 ps, largest slew at a register 96.5 ps
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  slack        42 of 42 items passed
   FAIL  sdc          12 of 20 items passed

The timing group passed but for ``sdc``, which fails because the tile's sign-off configuration gives no port budgets (``no [[timing.port]] gives input_ns``). That is a configuration matter and does not depend on the layout.

Static drop
-----------

The sign-off drop check needs the testbench's workload, which did not build yet. The drop was estimated instead in the layout tool with ``analyze_power_grid`` at the typical corner, with an input activity of 0.2 (47 mW for the tile) and the Metal5 pins as the feed.

.. code-block:: text

   Net VDD  Worstcase IR drop: 1.29e-02 V  Percentage drop : 1.08 %
   Net VSS  Worstcase IR drop: 1.08e-02 V  Percentage drop : 0.90 %

The tile's share of the drop is 1.0%. The lowest points were at the west edge of the core and near the north edge, between Metal4 stripes 50.4 um apart, where the current runs along the 0.44 um Metal1 rails. The Metal4 pitch was halved to 25.2 um for the next run (run 02).

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - setup slack, slow corner (sign-off)
     - +0.356 ns
   * - hold slack, fast corner (sign-off)
     - +0.066 ns
   * - clock latency and skew (sign-off)
     - 1.071 ns, 0.062 ns
   * - hold cells
     - 66, 0.23% of cell area
   * - estimated drop, VDD and VSS
     - 1.08%, 0.90%

Unchecked: power, drop, DRC and LVS by sign-off.
