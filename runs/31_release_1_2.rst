Release 1.2
===========

Release 1.2 fills both levels on the layers that each owns and sets REVISION to 0x00000102 in metal alone. This run built it from a clean checkout of commit 21f87e5 into an empty build folder, with ``make signoff``, then ``make handoff``, ``signoff run --release`` on both levels, and the kit's density deck on both filled GDS files. Later commits change only documents and records, except that the model comparison's report line names its parasitics as the layout's own.

``make signoff`` built release 1.0 (tile and top), the release 1.1 ECO, the release 1.2 revision stage and the fill of both levels, and took 33 minutes::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults
    11 passed, 0 failed

The release 1.1 ECO wrote ``build/top_eco/final.def`` byte for byte equal to release 1.1's (sha256 6027324d...), with its changed points from the equivalence checker. Both frozen checks passed::

    vpa_tile  PASS  frozen  16 of 16 items passed (ports, netlist, clock tree, placement, base layers, pins, pin order, outline, and Via1 to TopMetal2 unchanged)
              cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1
    vpa_top   PASS  frozen  10 of 10 items passed (against release 1.1; TopVia2 and TopMetal2 unchanged)
              cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 15

The tile's one rerouted net is its fill, which the check counts as a net of its own: the NETS sections of the start and final DEF are equal. The top's 15 are the fill and the 14 nets of the revision stage (run 30). The top's goals, which hold cells added, removed, moved and resized at 0, passed, and so did its record check against ``runs/signoff.csv``.

``make handoff`` then wrote the views of both filled levels, the timing models and SPEF files from the extraction with the fill grounded, and read them back (1 minute, the levels being built)::

    lef_vpa_tile.txt: pass  vpa_tile LEF: 0 failures
    sdc_vpa_tile_func.txt: pass  80 figures equal; worst by clock: setup slow +0.1006 ns, setup fast +1.6758 ns, hold slow +0.2549 ns, hold fast +0.0576 ns
    lef_vpa_top.txt: pass  vpa_top LEF: 0 failures
    sdc_vpa_top_func.txt: pass  124 figures equal; worst by clock: setup slow +0.6022 ns, setup fast +2.3843 ns, hold slow +0.2434 ns, hold fast +0.0827 ns
    liberty_vpa_tile_typ.txt: open  34 figures compared, 1 off by more than 5% and 5 ps and listed in signoff/model_misses
    liberty_vpa_tile_fast.txt: open  34 figures compared, 4 off by more than 5% and 5 ps and listed in signoff/model_misses
    liberty_vpa_top_slow.txt: pass  20 figures compared, none off by more than 5% and 5 ps

The other reports passed alike. The five listed tile figures miss by 6 to 7 ps, as in release 1.1 (review finding H2). ``signoff run --release`` passed on both levels (about 5 and 9 minutes), each noting that the kit's extra rules are not run for a release of over 10,000 cells and that density was not checked::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults

The whole sequence took 48 minutes. Both levels were then run whole again with ``--record``, SIGNOFF PASS, which renewed three of the top's rows of ``runs/signoff.csv``: power 53.68 to 53.69 mW, wire length 3,831.0 to 3,831.1 mm, and synthesis cells 15,391 to 15,414. The last is release 1.2's synthesis netlist, which sign-off's equivalence check takes as the reference; the layout takes no cell from it, since the revision moves wires alone.

Release 1.1 against release 1.2
-------------------------------

Figures of release 1.1 are those of runs 22, 24 and 29. Sign-off's timing, power and IR drop leave fill out in both releases (run 28), so they are equal but for the top reading the tile's models written with fill. The own timing with fill reads the kit's cell library (revision 0.1.4) with the fill grounded.

.. list-table:: Density, in percent of each level's area; own measure, equal to the kit's deck to 0.01%
   :header-rows: 1

   * - layer
     - tile 1.1
     - tile 1.2
     - top 1.1
     - top 1.2
     - top 1.2, windows
   * - Activ
     - 35.43
     - 36.89
     - 32.63
     - 38.25
     - 35.73 to 40.34
   * - GatPoly
     - 22.57
     - 22.57
     - 22.26
     - 22.30
     -
   * - Metal1
     - 27.69
     - 36.92
     - 26.28
     - 38.91
     - 36.87 to 42.10
   * - Metal2
     - 11.09
     - 36.49
     - 13.30
     - 42.08
     - 36.94 to 48.60
   * - Metal3
     - 17.62
     - 36.35
     - 18.53
     - 43.39
     - 36.76 to 53.37
   * - Metal4
     - 25.14
     - 37.13
     - 21.28
     - 38.31
     - 31.81 to 47.27
   * - Metal5
     - 9.44
     - 39.24
     - 12.16
     - 37.63
     - 33.44 to 42.32
   * - TopMetal1
     - 0
     - 0, not the tile's
     - 9.17
     - 44.49
     -
   * - TopMetal2
     - 0
     - 0, the SoC's
     - 0
     - 0, the SoC's
     -

The kit's density deck (``run_drc.py --density_only``) took 573 s on the top at 3 threads and 79 s on the tile at 2, and its global figures equal the table's. It reports ``Violated rules are : {'TM2.c'}`` on the top, TopMetal2 at 0.00% against 25%, with no window marker, and ``{'TM1.c', 'TM2.c'}`` on the tile, whose two layers are not the tile's. The tile is narrower than one 800 um window, so its windows rest on ``make own-density`` alone.

.. list-table:: Worst slack, ns; sign-off's rows are without fill in both releases, the own rows of release 1.2 with the fill grounded
   :header-rows: 1

   * - timing
     - release 1.1
     - release 1.2
   * - tile setup, slow, sign-off (library 0.1.3)
     - +0.375
     - +0.375
   * - top setup, slow, sign-off
     - +0.883
     - +0.883
   * - tile hold, fast, sign-off
     - +0.091
     - +0.091
   * - top hold, fast, sign-off
     - +0.086
     - +0.086
   * - tile setup, slow, own (library 0.1.4)
     - +0.168
     - +0.101
   * - top setup, slow, own, with the tile's models
     - +0.822
     - +0.602
   * - flat setup, slow, own
     - +0.168
     - +0.101
   * - tile hold, fast, own
     - +0.058
     - +0.061
   * - top hold, fast, own
     - +0.076
     - +0.083
   * - flat hold, fast, own
     - +0.076
     - +0.083
   * - flat setup and hold in shift mode, own
     - +1.862, +0.076
     - +1.837, +0.083

``make fill-margin`` raises ``*C_UNIT`` of every slow-corner SPEF with the fill grounded by 10% and by 20% and finds where each functional setup slack crosses zero. The figures of release 1.1 are run 29's, on sign-off's extraction without fill.

.. list-table:: Functional setup at the slow corner, ns, and the added wire capacitance that the margin lasts to
   :header-rows: 1

   * - timing
     - release
     - as extracted
     - +10%
     - +20%
     - lasts to
   * - tile and flat
     - 1.1, no fill
     - +0.168
     - -0.065
     - -0.296
     - +7.2%
   * - tile and flat
     - 1.2, fill grounded
     - +0.101
     - -0.138
     - -0.376
     - +4.2%
   * - top with the tile's models
     - 1.1, no fill
     - +0.822
     - +0.492
     - +0.132
     - about +24%
   * - top with the tile's models
     - 1.2, fill grounded
     - +0.602
     - +0.219
     - -0.150
     - +15.9%

The fill costs the tile's worst path (``u_tile_4/op_fields[13]`` to ``u_tile_4/g_row[1].u_pe.x[0]``, as in run 22) 67 ps, and the top 220 ps of its larger margin. No setup path with fill has less slack than the fill took from the worst one, so ``make fill-keepout`` lists no net, and ``flow/fill/*.keepout`` stays empty.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - model figures off by more than 5% and 5 ps (hand-off)
     - tile 5 of 102, listed; top 0 of 60
     - tile 5 of 102, listed (6 to 7 ps, written with fill); top 0 of 60
   * - largest input capacitance, slow model
     - 18.2 fF (``clk``)
     - 18.4 fF (``clk``), with fill
   * - static IR drop added, VDD and VSS, sign-off
     - 0.229%, 0.120%
     - 0.229%, 0.120%
   * - power on the workload, typical corner, sign-off
     - 53.68 mW
     - 53.69 mW
   * - insertion delay and skew, own clock check without fill
     - 2.440 ns, 0.501 ns
     - 2.440 ns, 0.501 ns
   * - cells added to the previous release
     - top 585, removed 182
     - none; 0 removed, moved or resized
   * - fill shapes
     - none
     - tile 44,323 in the database and 482 Activ in the GDS; top 366,820 in the database, 16,029 Activ and 366 GatPoly in the GDS
   * - coverage, lines and branches
     - tile 99.3%, 98.7%; top 99.8%, 99.5%
     - the same
   * - mutants killed, and in control
     - tile 29 of 30, 17 of 20; top 28 of 30, 20 of 20
     - the same

Not run
-------

- Sign-off's density check (``[decks] density``), which would judge TopMetal2 on the block alone. The kit's density deck ran instead, as above.
- Timing with floating fill, and crosstalk through fill. The fill is taken as grounded, the upper bound of its capacitance.
- Extraction of Activ and GatPoly fill.
- The kit's extra DRC rules on the whole top, which a release of over 10,000 cells leaves out; run 27 ran them on the top's fill layers alone.
- Power and IR drop with fill, which sign-off computes without it.
