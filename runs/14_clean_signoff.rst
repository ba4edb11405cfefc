Both levels from a clean checkout: make signoff
================================================

``make signoff`` ran in a fresh clone of commit 50830d5 with an empty ``build/``: it rebuilt the tile from synthesis to GDS and views, ran the tile's whole sign-off, rebuilt the top on those views, ran the top's whole sign-off, and was to run the own checks. Every stage started from committed files. The layout came out as that of runs 03 and 07: the same slacks, areas, wire lengths and cell counts.

::

    vpa_tile
    PASS  slack        42 of 42 items passed, 36 s
    PASS  power        3 of 3 items passed, 160 s
    PASS  ir           2 of 2 items passed, 177 s
    PASS  gatesim      24 of 24 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 243 s
    PASS  drc          3 of 3 items passed, 246 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vpa_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

    vpa_top
    PASS  slack        45 of 45 items passed, 54 s
    PASS  gatesim      24 of 24 items passed, 242 s
    PASS  power        4 of 4 items passed, 244 s
    PASS  ir           2 of 2 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 395 s
    PASS  lvs          11 of 11 items passed, 398 s
    PASS  drc          3 of 3 items passed, 418 s
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
    SIGNOFF FAIL vpa_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every check of the top passed but ``record``: the top's power figure, which its sign-off had never measured before, was not yet in ``runs/signoff.csv``, and ``make`` stopped there. The top's whole run was then repeated in the same clone with ``--record``, which wrote that row and compared nothing else::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vpa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks then ran in the same clone with ``make own-checks``: 9 passed, 0 failed. While they ran, the top's sign-off folder was being rewritten, so they fell back to the layout tool's own data: the flat timing and clock checks to the flow's extraction of the top (flat hold +0.080 ns, insertion 2.353 ns, skew 0.585 ns), and the IR sum to the layout tool's analysis of the top (VDD 0.014% + 0.204%). Run again after the sign-off run had ended, the IR sum took sign-off's figures.

With that row committed (02630b1), ``make signoff`` ran again in a fresh clone, from 06:33 to 06:50: ``SIGNOFF PASS vpa_tile: 28 passed``, ``SIGNOFF PASS vpa_top: 31 passed; not applicable: frozen, rebuilt, faults``, and the own checks ``9 passed, 0 failed``, with the IR sum from both sign-off runs. Its figures, with the top's sign-off parasitics in the flat timing and clock checks, are those below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tile: setup at the slow corner, hold at the fast corner
     - +0.375 ns, +0.091 ns
   * - top: setup at the slow corner, hold at the fast corner
     - +0.766 ns, +0.090 ns
   * - flat timing, tiles and top together: setup slow, hold fast; shift mode setup slow, hold fast
     - +0.168 ns, +0.069 ns; +2.866 ns, +0.068 ns
   * - insertion delay and skew over the whole domain, slow corner with OCV
     - 2.485 ns (limit 4.6 ns), 0.579 ns (limit 0.6 ns)
   * - power on the workload, typical corner
     - tile 4.36 mW; top 47.51 mW with six tiles at 4.358 mW each
   * - static IR drop, sign-off, and both levels added
     - tile VDD 0.014%, VSS 0.013%; top VDD 0.074%, VSS 0.041%; added 0.088% and 0.055% (limit 3%)
   * - hold-buffer share of standard-cell area
     - tile 0.36%, top 4.83% (limit under 8%)
   * - utilization and outline
     - tile 57.2%, 420.00 x 888.30 um, 2.115:1; top 56.1% of its own area, 2747.04 x 1769.04 um, 1.55:1
   * - coverage over all runs
     - tile lines 99.3%, branches 98.7%; top lines 99.8%, branches 99.5%
   * - mutants caught
     - tile 93.3% of the full draw and 85% of the control draw; top 90% and 95%, with the survivors listed in the README
