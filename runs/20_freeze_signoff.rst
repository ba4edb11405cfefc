Sign-off at RTL freeze
======================

Both levels were rebuilt from a clean checkout of e88fdb9, with an empty ``build/``, and signed off whole: the tile to GDS and views and its sign-off run, then the top and its run, both with ``--record``, then ``make own-checks``, ``make handoff`` and the top's pictures. The checkout holds the seven-word result output (9fa9619), the bench checks of run 17, the top held to its frozen outline (7d5b7d6, 4bee8af) and the clock tree balanced after it is built (run 19). The whole sequence took 19 minutes, from 09:57 to 10:16, and ended with exit status 0.

::

    SIGNOFF PASS vpa_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vpa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=15193 die_area_um2=5.0673e+06 core_area_um2=4.9906e+06 cell_area_um2=6.7074e+05
             wire_length_um=3.7723e+06 power_mw=53.218 period_ns=7.5 setup_slack_ns=0.91529 hold_slack_ns=0.086429

    == own-clock-tree
      clock pass  insertion 2.440 ns, limit 4.6 ns
      clock pass  skew 0.501 ns, limit 0.6 ns
    == own-floorplan
    pass  utilization 0.572, target 0.58 within 0.05
    pass  utilization over the top's own area 0.531, target 0.52 within 0.05
    pass  vpa_top: 2275 hold cells, 29233.6 of 670738.3 um2 of standard cells, 4.36%, limit under 8%
    pass  VSS: 0.014 + 0.042 = 0.056%, limit 3%
    9 passed, 0 failed

    lef_vpa_top.txt: pass  vpa_top LEF: 0 failures
    sdc_vpa_top_func.txt: pass  124 figures equal; worst by clock: setup slow +0.8500 ns, setup fast +2.4365 ns, hold slow +0.2366 ns, hold fast +0.0760 ns
    liberty_vpa_top_slow.txt: pass  20 figures compared, 1 of them outside 5% of the flat timing
    liberty_vpa_top_fast.txt: pass  20 figures compared, 4 of them outside 5% of the flat timing

The die-area goals of both levels pass on the frozen outlines (tile 373,086 um2 against 373,100, top 5,067,300 um2 against 5,067,400). The top's cells grew by 39,800 um2, of which the three new words of the result output and their selection take about 10,000 um2 and the clock tree's balancing buffers about 3,900 um2, so the top now uses 53.1% of its own area. The tile is unchanged from run 16. The run renewed ``runs/signoff.csv``: the strip figures fell from 1,333 and 380 cycles to 1,051 and 330, the two rate figures are new, and the top's power rose from 48.25 to 53.22 mW, each tile's own from 4.36 to 4.72 mW, since the workload run now also runs the rate cases, which keep the streams and the array busier on average.

Against run 16:

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (f3b395f)
     - run 20 (e88fdb9)
   * - tile setup, hold at sign-off
     - +0.375, +0.091 ns
     - +0.375, +0.091 ns
   * - top setup, hold at sign-off
     - +1.027, +0.095 ns
     - +0.915, +0.086 ns
   * - flat setup (slow), hold (fast)
     - +0.168, +0.077 ns
     - +0.168, +0.076 ns
   * - insertion, skew
     - 2.630, 0.591 ns
     - 2.440, 0.501 ns
   * - top cell area, own utilization
     - 630,934 um2, 51.7%
     - 670,738 um2, 53.1%
   * - top hold cells
     - 4.10%
     - 4.36%
   * - DRAIN, LOAD rate
     - about 0.56, not checked
     - 1.000, 1.000 words per cycle
   * - strips of 64 and 32 blocks
     - 1,333 and 380 cycles
     - 1,051 and 330 cycles
   * - power, top with tiles
     - 48.25 mW
     - 53.22 mW
   * - IR drop added, VDD and VSS
     - 0.051%, 0.054%
     - 0.051%, 0.056%
   * - mutants caught, tile and top
     - 93.3%, 90%
     - 96.7%, 93.3%
   * - models outside 5% of flat timing, slow and fast
     - not compared
     - 1 and 4 of 20

Not run or not judged: no ``[[fault]]`` is listed for either level, and nothing is frozen or rebuilt from committed views. The record check compared nothing here, since the run wrote the figures. The top's deck run leaves out the kit's extra rules (over 10,000 cells), and the tile's and top's DRC did not check density. The equivalence and RTL checks compare only with ``scan_en`` and ``test_mode`` at 0, and 3 of 23,804 compare points at the top and 103 of 4,025 in the tile rest on 20,000 random cycles. The Liberty models were not compared at the typical corner.
