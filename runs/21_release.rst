Release 1.0
===========

Release 1.0 is commit df1006c. From a clean checkout of it, with an empty ``build/``, ``make signoff`` rebuilt both levels to GDS and views, ran both whole sign-off runs and the own checks, and passed, then ``make handoff`` built and read back every hand-off view, and ``signoff run --release`` ran on the tile and then on the top. Everything passed, and nothing is open (``signoff/pending`` is empty). The sequence took 33 minutes, from 10:19 to 10:52, and ended with exit status 0.

::

    make signoff
    SIGNOFF PASS vpa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top: 31 passed; not applicable: frozen, rebuilt, faults
    9 passed, 0 failed

    make handoff
    lef_vpa_top.txt: pass  vpa_top LEF: 0 failures
    sdc_vpa_top_func.txt: pass  124 figures equal; worst by clock: setup slow +0.8500 ns, setup fast +2.4365 ns, hold slow +0.2366 ns, hold fast +0.0760 ns
    liberty_vpa_top_slow.txt: pass  20 figures compared, 1 of them outside 5% of the flat timing
    liberty_vpa_top_fast.txt: pass  20 figures compared, 4 of them outside 5% of the flat timing

    signoff run signoff/vpa_tile.toml --release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vpa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    signoff run signoff/vpa_top.toml --release
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vpa_top: 31 passed; not applicable: frozen, rebuilt, faults

The layout is that of run 20: the flow repeats it exactly (the routed DEF is byte for byte the same), every hand-off view but sign-off's SPEF files, whose date line differs, has the checksum of run 20, and the sign-off figures, the own checks and the hand-off reports equal those of run 20 to the last digit. The record check now compares the figures with ``runs/signoff.csv`` and passes at both levels, and the die-area goals pass on the frozen outlines.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (e88fdb9)
     - run 21 (df1006c)
   * - tile setup, hold
     - +0.375, +0.091 ns
     - +0.375, +0.091 ns
   * - top setup, hold
     - +0.915, +0.086 ns
     - +0.915, +0.086 ns
   * - flat setup, hold
     - +0.168, +0.076 ns
     - +0.168, +0.076 ns
   * - insertion, skew
     - 2.440, 0.501 ns
     - 2.440, 0.501 ns
   * - record check
     - not compared (written)
     - passes, 19 and 20 figures

Not run or not judged: no ``[[fault]]`` is listed, and nothing is frozen or rebuilt from committed views. The release runs left out the kit's extra DRC rules at both levels, since each has over 10,000 cells; the tile's non-release run includes them and passed. Density was not checked by either DRC run. The Liberty models were not compared at the typical corner.
