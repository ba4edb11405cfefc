Release 1.3
===========

Release 1.3 builds the tile again for setup margin in release 1.2's outline and pins (run 33), moves REVISION to 0x00000103 in metal on the routed release 1.2 top and fills the top again (run 34), and signs both levels off on the kit's cell library (run 32). This run built it from a clean checkout of commit 6e98fb9 into an empty build folder, with ``make signoff``, then ``make handoff``, ``make tile-changes-1.3 tile-changes-fails``, ``signoff run --release`` on both levels, and the kit's density deck on both filled GDS files. The next commit changes only the early sign-off target of the landing checks, and later ones documents and records.

``make signoff`` built release 1.0, the release 1.1 ECO, the release 1.2 revision and fill, then the revised tile, its fill and models, the release 1.3 revision and the top's fill, in 32 minutes::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults
    11 passed, 0 failed

The record checks passed against ``runs/signoff.csv``, which whole runs of commit 6e98fb9's layouts had renewed with ``--record`` (19 of 19 and 20 of 20 items). Release 1.2's layouts came out byte for byte equal to the release 1.2 build of run 31: the DEF of the release 1.0 tile and top, of the release 1.1 ECO, of the release 1.2 revision, and the DEF and GDS of both filled levels. Both frozen checks passed::

    vpa_tile  PASS  frozen  4 of 4 items passed (ports, pins, pin order, outline, against the routed release 1.2 tile)
    vpa_top   PASS  frozen  10 of 10 items passed (against the routed release 1.2 top; TopVia2 and TopMetal2 unchanged)
              note: netlist: frozen.except allows 1 changes
              cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 3

The top's three rerouted nets are the fill and the two nets of the revision stage. The top's goals passed. ``make handoff`` then wrote and read back both levels' views (1 minute)::

    lef_vpa_tile.txt: pass  vpa_tile LEF: 0 failures
    sdc_vpa_tile_func.txt: pass  80 figures equal; worst by clock: setup slow +0.4333 ns, setup fast +1.7663 ns, hold slow +0.3234 ns, hold fast +0.0824 ns
    lef_vpa_top.txt: pass  vpa_top LEF: 0 failures
    sdc_vpa_top_func.txt: pass  124 figures equal; worst by clock: setup slow +0.5762 ns, setup fast +2.3843 ns, hold slow +0.2434 ns, hold fast +0.0827 ns
    liberty_vpa_tile_slow.txt: pass  34 figures compared, none off by more than 5% and 5 ps
    liberty_vpa_tile_typ.txt: pass  34 figures compared, none off by more than 5% and 5 ps
    liberty_vpa_tile_fast.txt: pass  34 figures compared, none off by more than 5% and 5 ps
    liberty_vpa_top_slow.txt: pass  20 figures compared, none off by more than 5% and 5 ps

The typical and fast top models and both shift-mode SDC files passed alike. With the clock entry buffer no model figure misses, and ``signoff/model_misses`` lists nothing (review finding H2): the largest difference is 5 ps in the tile's slow ``rst_n`` setup (0.2%) and 6 ps in the top's slow ``pix_*`` clock to output (0.1%). ``make tile-changes-1.3`` gave both comparisons of run 33 again, and ``make tile-changes-fails`` both failures. ``signoff run --release`` passed on both levels, each noting that the kit's extra rules are not run for a release of over 10,000 cells and that density was not checked::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults

Both levels were then run whole again on the same build with ``--record``, SIGNOFF PASS, which left ``runs/signoff.csv`` as it was: every figure equals that of the working build's runs. The sequence up to the release runs took 46 minutes, and the two record runs 21 more.

The kit's density deck (``run_drc.py --density_only``) took 403 s on the top's GDS with the tiles merged, at 3 threads, and reports only ``Violated rules are : {'TM2.c'}``, TopMetal2 at 0.00% against 25%, with no window marker; its global figures equal the own measure below. The layouts of this run are byte for byte those of the working build on which the deck ran, and on which the figures of runs 33 and 34 were taken.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are those of runs 31 and 32. Sign-off leaves fill out in both releases (run 28); the own timing with fill reads the kit's cell library with the fill grounded. Release 1.3's figures on the platform's library come from ``--only slack,electrical`` runs on scratch copies of its configurations without the corner and SRAM library entries, which passed both groups; the top's run reads the tile's models, which are written on the kit's library, in both.

.. list-table:: Worst slack, ns
   :header-rows: 1

   * - timing
     - release 1.2
     - release 1.3
   * - tile setup, slow, sign-off, platform library 0.1.3
     - +0.375
     - +0.784
   * - tile setup, slow, sign-off, kit library 0.1.4
     - +0.168
     - +0.529
   * - top setup, slow, sign-off, platform and kit library
     - +0.883, +0.821
     - +0.688, +0.646
   * - tile hold, fast, sign-off, platform and kit library
     - +0.091, +0.059
     - +0.122, +0.081
   * - top hold, fast, sign-off, platform and kit library
     - +0.086, +0.076
     - +0.086, +0.076
   * - tile setup, slow, own with fill
     - +0.101
     - +0.433
   * - top setup with the tile's models, own with fill
     - +0.602
     - +0.579
   * - flat setup, own with fill
     - +0.101
     - +0.433
   * - hold, fast, own with fill: tile, top, flat
     - +0.061, +0.083, +0.083
     - +0.083, +0.083, +0.083
   * - shift mode, own with fill: setup, slow, at the top and flat
     - +1.837
     - +1.839

.. list-table:: Functional setup at the slow corner with the fill grounded, and the added wire capacitance that the margin lasts to (``make fill-margin``)
   :header-rows: 1

   * - level
     - release 1.2, at +10%
     - release 1.2 lasts to
     - release 1.3, at +10%
     - release 1.3 lasts to
   * - tile
     - -0.138 ns
     - +4.2%
     - +0.223 ns
     - about +21%
   * - top with the tile's models
     - +0.219 ns
     - +15.9%
     - +0.219 ns
     - +15.9%
   * - flat
     - -0.139 ns
     - +4.2%
     - +0.219 ns
     - +15.9%

The flat margin at 10% is now set by one of the top's own paths, from the load engine's request register to the weight feed (``u_weight_1.din[18]``), which release 1.3 does not change and which also set the top's margin in release 1.2. The top's worst path without added capacitance (+0.579 ns) runs from ``scan_in[13]`` in the functional mode into tile 4's scan input, and loses less to added capacitance.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - model figures off by more than 5% and 5 ps
     - tile 5 of 102, top 0 of 60
     - tile 0 of 102, top 0 of 60
   * - tile ``clk`` pin load, slow extraction with fill
     - 66 fF of wire
     - 8 fF buffer input and 1.0 fF of wire
   * - insertion delay, slow, without fill (own clock check)
     - 2.440 ns
     - 2.419 ns
   * - skew over the ``clk`` domain, slow
     - 0.501 ns
     - 0.480 ns
   * - tile cells: synthesis, routed
     - 12,104, 14,626
     - 12,653, 14,843 (108 spares and tie cells, 1 clock entry buffer)
   * - tile registers
     - 1,246
     - 1,332
   * - six tiles and the top, routed, antenna diodes apart
     - 119,781
     - 121,083
   * - tile utilization
     - 57.2%
     - 58.7%
   * - hold cells: tile, top
     - 0.36%, 4.33%
     - 0.18%, 4.33%
   * - power on the workload, typical corner: tile, top
     - 4.72 mW (4.82 on the kit's library), 53.69 mW (54.47)
     - 5.34 mW, 57.53 mW
   * - static IR drop, VDD: tile, top, added
     - 0.014%, 0.215%, 0.229%
     - 0.021%, 0.215%, 0.235%
   * - largest input capacitance of the top's slow model
     - 18.4 fF (``clk``)
     - 18.4 fF (``clk``)

.. list-table:: Density, in percent of each level's area; own measure, the top's equal to the kit's deck
   :header-rows: 1

   * - layer
     - tile 1.2
     - tile 1.3
     - top 1.2
     - top 1.3
   * - Activ
     - 36.89
     - 37.00
     - 38.25
     - 38.30
   * - GatPoly
     - 22.57
     - 22.30
     - 22.30
     - 22.17
   * - Metal1
     - 36.92
     - 36.99
     - 38.91
     - 38.94
   * - Metal2
     - 36.49
     - 36.39
     - 42.08
     - 42.04
   * - Metal3
     - 36.35
     - 35.10
     - 43.39
     - 42.84
   * - Metal4
     - 37.13
     - 37.12
     - 38.31
     - 38.31
   * - Metal5
     - 39.24
     - 39.34
     - 37.63
     - 37.67
   * - TopMetal1
     - 0, not the tile's
     - 0, not the tile's
     - 44.49
     - 44.49

Every filled layer of both levels is within the kit's range globally and in every 800 um window (``make own-density``). The top's figures move with the merged tiles alone, since the top's own fill differs from release 1.2's in three shapes (run 34). The tile's Metal3 is 0.10 points over its minimum at the kit's least fill distance.

On the same library the tile's power rose by 11%, from 4.82 to 5.34 mW: its clock power from 1.18 to 1.44 mW, for the 86 added registers and the clock entry buffer, and its switching power from 1.78 to 1.93 mW, with the faster logic of the synthesis derate and the read select registers. The top's rose from 54.47 to 57.53 mW, six times the tile's rise.

Not run
-------

Release 1.3 was timed on the platform's library only by the slack and electrical groups. ``make fill-keepout`` was not run, since its timing without fill still reads release 1.1's layouts. Its rule gives the keep-out lists from the figures above instead: a level's list holds the nets of every setup path whose slack with the fill grounded is under what the fill costs the level's worst path. That cost is 0.096 ns in the tile (+0.529 ns in sign-off, whose extraction leaves fill out, against +0.433 ns with fill) and 0.067 ns at the top (+0.646 against +0.579 ns), and no path of either level has less slack than that with fill, so both lists stay empty. The kit's density deck on the tile alone ran on the working build in 46 s; its global figures fail only TM1.c and TM2.c, the layers that the tile does not own, as in release 1.2, and the tile's windows rest on the own measure, since the tile is narrower than one window.
