First synthesis and the row count
=================================

Both levels were synthesized at the slow corner from the full RTL at four PE rows (inputs at commit b84b56d). The counts below are the synthesis reports' cell totals, before scan, clock tree and repair.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - area (um2)
   * - ``vpa_tile``
     - 12,104
     - 1,246
     - 166,017
   * - ``vpa_top`` own logic
     - 14,482
     - 6,267
     - 320,176, and 745,444 of SRAM
   * - six tiles and the top
     - 87,106
     -
     -

At four rows the total is 87,106 cells at synthesis. Placement adds buffers, inverters and scan (13,942 placed cells in the tile, 14,630 routed with the clock tree and hold repair), which brings the routed total near 6 x 14,630 + the top's routed count. Three rows was not synthesized. Scaling the tile's PE logic by three quarters gives about 9,100 cells a tile and about 69,000 in all, which is further from 98,000, so ``PE_ROWS`` stays at four.

The top holds about half of its cells in flip-flops: the band registers of the five-cycle path, the halo feeders' extended columns, the weight feed's delay chains and the sequencer's look-ahead pipeline.
