Tile whole sign-off run
=======================

The routed tile of run 03 (layout unchanged) was signed off as a whole with ``signoff run signoff/vpa_tile.toml --record`` at commit 37c7148. The tile is tested where it stands, by the top's testbench, with ``dut.u_tile_0`` as the instance whose activity gives power.

::

    PASS  slack        42 of 42 items passed, 48 s
    PASS  gatesim      24 of 24 items passed, 187 s
    PASS  drc          3 of 3 items passed, 189 s
    PASS  lvs          9 of 9 items passed, 146 s
    PASS  ir           2 of 2 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 225 s
    SIGNOFF PASS vpa_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.375 / +1.351 / +1.726 ns
   * - hold slack, func, slow / typical / fast
     - +0.307 / +0.168 / +0.091 ns
   * - power on the workload
     - 4.36 mW (clock 1.11 mW)
   * - static IR drop
     - 0.014% (0.17 mV), against the tile's 1.0% share
   * - cell area, core area
     - 206,590 um2, 361,460 um2

The power and drop are the workload's activity on one tile. The workload keeps the array busy only part of the time (loads and drains between kernels), so a tile running kernels back to back draws more; the layout tool's estimate at a default activity of 0.2 was 0.52% of drop. Density rules were not run, because the configuration does not turn them on.
