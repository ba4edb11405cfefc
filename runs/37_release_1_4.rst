Release 1.4
===========

Release 1.4 changes the routed release 1.3 top in metal through its spare cells and fills it again (run 36). The tiles are release 1.3's. This run built it from a clean checkout of commit 734ab5a into an empty build folder with ``make signoff``, then ``make handoff``, ``make fill-margin``, ``signoff run --release`` and ``signoff run --record`` on both levels. Later commits change documents and records only.

Three earlier clean builds of this release failed and were fixed before this one, and a fourth was stopped to take the extended STATUS sweeps of the bench:

- The release 1.1 ECO stopped on ``FAIL  changed point is no endpoint: u_config.error D``, because the point reader wrote register names without their kinds, which the cone copy needs. The points keep the new netlist's names since commit 532f60d.
- The tile's sign-off ran before release 1.4's sources were laid out and failed every check on ``there is no file build/r1.4/designs/vpa_tile.json``. ``make signoff`` lays them out first since commit fbf3f12.
- The tile's record failed on ``power_mw: 5.4704, recorded as 5.3443``: release 1.4's bench adds kernels and sweeps, so the workload's activity changed. Whole runs of both levels with ``--record`` on the same layouts renewed ``runs/signoff.csv`` (commit 734ab5a).

``make signoff`` took 37.5 minutes::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults
    12 passed, 0 failed

Every layout of releases 1.0 to 1.3 came out byte for byte equal to the release 1.3 build of run 35: the DEF of the release 1.0 tile and top, of the release 1.1 ECO and of both revisions, and the DEF and GDS of the filled levels of releases 1.2 and 1.3 and of the revised tile. Release 1.4's top (``build/top14``, ``build/top14_fill``) came out byte for byte equal to the working build of run 36. On the way ``make signoff`` ran ``reset-domains-r1.3``, ``bench-probes-r1.3`` and ``bench-probes-fails``, each passing on its expected failure, and ``bench-probes`` on release 1.4. The top's frozen check and goals passed::

    PASS  frozen       10 of 10 items passed
            note: netlist: frozen.except allows 49 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 174
    PASS  equiv        6 of 6 items passed

The own checks passed 12 of 12, the reset-domain check among them. ``make own-checks-fail`` passed 12 of 12 on the working build. ``make handoff`` wrote and read back both levels' views::

    sdc_vpa_top_func.txt: pass  124 figures equal; worst by clock: setup slow +0.5762 ns, setup fast +2.3846 ns, hold slow +0.2434 ns, hold fast +0.0827 ns
    sdc_vpa_top_shift.txt: pass  116 figures equal; worst by clock: setup slow +1.8250 ns, setup fast +4.5970 ns, hold slow +0.2434 ns, hold fast +0.0827 ns
    liberty_vpa_top_slow.txt: pass  20 figures compared, none off by more than 5% and 5 ps
    liberty_vpa_tile_slow.txt: pass  34 figures compared, none off by more than 5% and 5 ps

The typical and fast models of both levels and the tile's SDC files passed alike. The largest model differences are the tile's slow ``rst_n`` setup (5 ps, 0.2%) and the top's slow ``pix_*`` clock to output (6 ps, 0.1%), as in release 1.3. ``signoff run --release`` passed on both levels, each noting that the kit's extra rules are not run for a release of over 10,000 cells and that density was not checked::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults

Both levels were then run whole again on the same build with ``--record``, SIGNOFF PASS, which left ``runs/signoff.csv`` as committed. The whole sequence took 64 minutes: ``make signoff`` 37.5, the hand-off and the margin about 1, the release runs 14 and the record runs 12.

The kit's density deck (``run_drc.py --density_only``, 352 s at 3 threads) on the top's GDS with the tiles merged reports only ``Violated rules are : {'TM2.c'}``, TopMetal2 at 0.00% against 25%, with no window marker. It ran on the working build, whose GDS equals this run's.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are those of run 35. Sign-off leaves fill out (run 28); the own timing with fill reads the kit's cell library with the fill grounded. Release 1.3's sign-off read the flow platform's LEF files and release 1.4's the kit's (K5).

.. list-table:: Worst slack, ns
   :header-rows: 1

   * - timing
     - release 1.3
     - release 1.4
   * - tile setup, slow, and hold, fast, sign-off
     - +0.529, +0.081
     - +0.529, +0.081
   * - top setup, slow, and hold, fast, sign-off
     - +0.646, +0.076
     - +0.645, +0.076
   * - setup, slow, own with fill: tile, top with the tile's models, flat
     - +0.433, +0.579, +0.433
     - +0.433, +0.578, +0.433
   * - the same at 10% more wire capacitance
     - +0.223, +0.219, +0.219
     - +0.223, +0.219, +0.219
   * - added wire capacitance that the margin lasts to: tile, top and flat
     - about 21%, 15.9%
     - about 21%, 15.9%
   * - hold, fast, own with fill: tile, top, flat
     - +0.083, +0.083, +0.083
     - +0.083, +0.083, +0.083
   * - shift mode, own with fill: setup, slow, at the top and flat
     - +1.839
     - +1.825

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - insertion delay, slow, without fill and with fill grounded (own clock check)
     - 2.419 ns
     - 2.422 ns, 2.487 ns
   * - skew over the ``clk`` domain, slow, without fill and with fill grounded
     - 0.480 ns, 0.527 ns
     - 0.479 ns, 0.527 ns
   * - spares used at the top, and left of 147
     - 0, 147
     - 8 (6 of ``config``, 2 of ``sequencer``), 139
   * - six tiles and the top, routed, antenna diodes apart
     - 121,083
     - 121,083
   * - top cells of the synthesis netlist that sign-off compares with
     - 15,192
     - 15,418
   * - top timed endpoints, wire length
     - 37,874, 3.831 m
     - 37,831, 3.836 m
   * - hold cells: tile, top
     - 0.18%, 4.33%
     - 0.18%, 4.33%
   * - power on the workload, typical corner: tile, top
     - 5.34 mW, 57.53 mW
     - 5.47 mW, 57.14 mW
   * - static IR drop, VDD: tile, top, added
     - 0.021%, 0.215%, 0.235%
     - 0.021%, 0.234%, 0.255%
   * - model figures off by more than 5% and 5 ps
     - 0 of 102 (tile), 0 of 60 (top)
     - 0 of 102, 0 of 60
   * - top fill shapes
     - 366,821
     - 366,467

The insertion delay and skew with the fill grounded come from the flat timing script run by hand on the hand-off's extraction, with the clock check on; ``make own-clock-tree`` judges the figures without fill. The top loses 43 timed endpoints, the recovery and removal checks of the released reset pins. Release 1.4's bench runs more kernels, sweeps and APB reads, so the power and IR figures rest on a different workload: the tile's power rises 2.4%, and the top's falls 0.7% while its worst drop, still at the pixel input buffers of the south-west corner, rises from 0.215% to 0.234%, within the top's 2% share.

.. list-table:: The top's density, in percent of its area with the tiles merged (own measure)
   :header-rows: 1

   * - layer
     - release 1.3
     - release 1.4
   * - Activ
     - 38.30
     - 38.30
   * - GatPoly
     - 22.17
     - 22.17
   * - Metal1
     - 38.94
     - 38.94
   * - Metal2
     - 42.04
     - 42.04
   * - Metal3
     - 42.84
     - 42.84
   * - Metal4
     - 38.31
     - 38.30
   * - Metal5
     - 37.67
     - 37.62
   * - TopMetal1
     - 44.49
     - 44.49

The tile's densities are release 1.3's (run 35). Every filled layer of both levels is within the kit's range globally and in every 800 um window (``make own-density``).

Not checked
-----------

- The figures with fill rest on grounded fill, the upper bound; floating fill and crosstalk are not analysed.
- The bench's probes, which confirm that each STATUS read of the sweeps lands in its cycle and that the request fields never change as ``presetn`` falls, run in ``make bench-probes`` and not in sign-off (run 36).
