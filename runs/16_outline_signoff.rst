Both levels on the 52% outline, from a clean checkout
=====================================================

A fresh clone of commit f3b395f, with an empty ``build/``, ran the steps of ``make signoff`` one by one, the top's whole sign-off with ``--record`` since its outline and figures had changed (run 15): the tile from synthesis to GDS and views and its whole sign-off, the top to GDS and views and its whole sign-off, then ``make own-checks`` and ``make images-top``. The tile's layout is that of runs 03 and 14; the top's is the third layout of run 15.

::

    vpa_tile
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS vpa_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

    vpa_top, --record
    PASS  antenna      1 of 1 items passed, 30 s
    PASS  slack        45 of 45 items passed, 65 s
    PASS  gatesim      24 of 24 items passed, 224 s
    PASS  power        4 of 4 items passed, 242 s
    PASS  ir           2 of 2 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 371 s
    PASS  lvs          11 of 11 items passed, 376 s
    PASS  drc          3 of 3 items passed, 384 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS vpa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    make own-checks
    9 passed, 0 failed

The record run wrote the top's new figures into ``runs/signoff.csv``. With them committed (b80ec5a), ``make signoff`` ran end to end in another fresh clone, from 08:32 to 08:45: ``SIGNOFF PASS vpa_tile: 28 passed``, ``SIGNOFF PASS vpa_top: 31 passed; not applicable: frozen, rebuilt, faults`` (``record`` compared and passed), and the own checks 9 passed, 0 failed, with the same figures as below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tile: setup slow, hold fast
     - +0.375 ns, +0.091 ns
   * - top: setup slow, hold fast
     - +1.027 ns, +0.095 ns
   * - flat timing, tiles and top together, sign-off parasitics at both levels: func setup slow, hold fast; shift setup slow
     - +0.168 ns, +0.077 ns; +2.743 ns
   * - insertion delay and skew over the whole domain, slow corner with OCV
     - 2.630 ns (limit 4.6 ns), 0.591 ns (limit 0.6 ns)
   * - outline, top
     - 2747.04 x 1844.64 um, 5,067,300 um2, 1.49:1; 51.7% of the top's own area
   * - outline, tile
     - 420.00 x 888.30 um, 373,086 um2, 2.115:1; 57.2%
   * - cells placed, top
     - 29,855 (tile 14,630)
   * - power on the workload, typical corner
     - top 48.25 mW with six tiles at 4.358 mW each
   * - static IR drop, sign-off, and both levels added
     - tile VDD 0.014%, VSS 0.013%; top VDD 0.037%, VSS 0.041%; added 0.051% and 0.054% (limit 3%)
   * - hold-buffer share of standard-cell area
     - tile 0.36%, top 4.10%
   * - coverage
     - tile lines 99.3%, branches 98.7%; top 99.8%, 99.5%
   * - mutants caught
     - tile 93.3% (control 85%); top 90% (control 95%)
