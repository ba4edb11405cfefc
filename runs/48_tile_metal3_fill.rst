Release 1.8's tile: Metal3 fill in polygons
===========================================

Release 1.8's tile, laid out again for the PEs' CNN sums, took 34.61% of its die on Metal3 with its fill, under the kit's global minimum of 35% (M3.j), where release 1.7's tile took 35.08%. This run fills the same routed tile again, with Metal3 fill that follows the free area as polygons, and signs both levels off again in both grades with the release bars. The routed tile, its function, outline and pins, and the top's layout are unchanged.

The cause
---------

The tile draws 18.32% of its die on Metal3, against release 1.7's 17.74%. Measured on its routed layout with the fill's own rules (0.42 um from drawn Metal3 and from its LEF view, MnFil.c), 26.55% of the die is free of Metal3, and 19.96% is free in pieces at least 1 um wide (MnFil.a1), which is all that fill can take; release 1.7's tile had 27.80% and 21.27%. The fill in rectangles, channels along the layer's direction cut every 5 um (MnFil.a2) and a second pass across them, took 16.29% of the die, and 17.34% in release 1.7's tile: in both, about a fifth of the fillable area is lost: the 0.42 um gaps that part a channel every 5 um take 8% of it, and wherever the free area jogs around a via or a wire's end one rectangle cannot follow it and two must keep 0.42 um from each other (MnFil.b). The polygons take 90% of it. With 1.31 points less fillable area, release 1.8's tile fell under 35%. Further passes of the same kind gained 0.02 points.

The mend
--------

A layer that sets ``follow`` in the fill settings takes polygons instead (``flow/fill/pack.py``): the free area opened by a square of 1 um, each piece whose box is longer than 5 um cut by 0.42 um gaps spaced evenly across it, along the layer's direction first, pieces that the opening left closer than 0.42 um cut back from the larger ones, and any piece that the kit's width or space checks, which also measure across corners, or the 5 um box would find at fault dropped. A staircase of 1 um squares that the opening keeps can be narrower across its step than 1 um, and a first version without that last step left three such pieces and one notch, which a check of the fill's own output found. Each polygon goes to the database as the rectangles that make it up, which abut. Release 1.8's tile sets ``follow`` on Metal3 (``flow/r1.8/fill.toml``); every other layer, the top and every other release fill as before::

    fill:   36.0 s  Metal3: 15014 fill shapes, 18.32% drawn and 18.01% fill, 36.32% of the die

The 15,014 rectangles make 8,826 polygons. Release 1.7's tile and the rectangle fill of release 1.8's tile came out of the changed fill byte for byte as before, fill shapes, DEF, GDS and models.

The top was laid out to the models of the tile filled in rectangles. Those models are therefore written from a fill of their own, in ``build/tile18_layout_fill`` with its extraction in ``build/checks_r1.8_layout`` (``make tile-1.8-layout-views``), and the top's layout and its fill before the sizing stage read that tile. The top's final fill, its sign-off and the hand-off read the tile as delivered. In the working build, ``make release-1.8`` then synthesized and laid out the top again, since the stamp of its synthesis names the models' folder, and gave the same routed database and DEF after the sizing stage, byte for byte, so its fill was not made again.

Density
-------

``make own-density`` passes on both levels. The tile::

    layer        fill  global %       rule %      windows %       rule %  result
    Activ         482     37.53 35.00..55.00   37.40..37.44 25.00..65.00 /800  pass
    GatPoly         0     21.64      15.00..                              pass
    Metal1       7371     37.07 35.00..60.00   37.03..37.06 25.00..75.00 /800  pass
    Metal2      15341     35.79 35.00..60.00   35.64..35.88 25.00..75.00 /800  pass
    Metal3      15014     36.32 35.00..60.00   36.19..36.51 25.00..75.00 /800  pass
    Metal4       4514     38.53 35.00..60.00   37.49..38.51 25.00..75.00 /800  pass
    Metal5       6558     39.36 35.00..60.00   39.28..39.33 25.00..75.00 /800  pass

The top with its tiles takes 44.10% on Metal3 (43.34% in run 47) and 36.64% to 54.00% in its windows, and every other layer as in run 47. The kit's density deck marks TM1.c and TM2.c on the tile, which owns no top metal (83 s), and TM2.c alone on the top, the SoC's TopMetal2 (689 s). The kit's extra DRC rules on the whole filled tile, with MnFil.a1 and MnFil.b among them, gave no marker (172 s)::

    Rule M3Fil.a1: 0 error(s)
    Rule M3Fil.b: 0 error(s)

On the filled top, whose tiles they take as black boxes, they gave no marker either (2,025 s).

Timing with the fill grounded
-----------------------------

Sign-off's extraction leaves fill out, so sign-off's figures of the tile are run 47's. The extraction with the fill grounded gives the tile less setup margin at 7.5 ns and the flat design slightly more at 6.666 ns (``make own-fill-timing``, ``make fill-margin``, ``make fill-margin-150``)::

    report                   setup (ns)     +10%     +20%  lasts to
    vpa_tile_func_slow.rpt       +0.664   +0.609   +0.500  beyond +20%, about +66% extrapolated
    vpa_top_func_slow.rpt        +0.948   +0.632   +0.218  beyond +20%, about +25% extrapolated
    flat_func_slow.rpt           +0.882   +0.632   +0.218  beyond +20%, about +25% extrapolated
    at 6.666 ns:
    vpa_tile_func_slow.rpt       +0.314   +0.186   +0.054  beyond +20%, about +24% extrapolated
    vpa_top_func_slow.rpt        +0.114   -0.202   -0.616  +3.6%
    flat_func_slow.rpt           +0.048   -0.202   -0.616  +1.9%

Run 47 gave +0.688, +0.948 and +0.878 ns at 7.5 ns and +0.324, +0.114 and +0.044 ns at 6.666 ns. The tile's hold with the fill grounded is +0.080 ns (+0.085 ns), the top's and the flat design's +0.063 ns as before. At 6.666 ns the MAC keeps +0.324 ns into the product, +0.659 ns into the accumulator and +0.648 ns into CS (``make mac-timing-1.8``; +0.324, +0.663 and +0.651 ns). The clock tree with the fill grounded: insertion 3.516 ns and skew 0.644 ns over the whole domain (hand-off, late), still over the specification's 0.6 ns as in run 47.

The runs
--------

Each level was signed off again in both grades with the release bars, one whole run at a time, each comparing its figures with run 47's record, which they equal::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_tile.150: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top.150: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults

The tile's runs took 4 to 5 minutes and the top's 14 minutes each. Their figures are run 47's to the last digit (the tile +0.858 and +0.417 ns, the top +0.948 and +0.114 ns, hold +0.077 and +0.063 ns, power 61.535 and 69.153 mW), so ``runs/signoff.csv`` keeps run 47's record. The own checks passed 4 of 4 in the grade and 13 of 14 at 7.5 ns, where the floorplan check fails on utilization at both levels, as ``signoff/pending`` lists::

    FAIL  utilization 0.622, target at most 0.58 and at least 0.53
    FAIL  utilization over the top's own area 0.525, target at most 0.52 and at least 0.47
    13 passed, 1 failed

``make handoff`` passed: every figure of both levels' models within 5% and 5 ps of the layout's timing at every corner in both grades, the top's within 4 ps and the tile's within 2 ps. ``.ci/run`` passed 8 of 8 in a clean clone at commit 37ce32c with an empty HOME. In a clean clone with an empty build at commit 37ce32c, ``make release-1.8`` rebuilt in 20 minutes, beside the working build's checks, every DEF and GDS of the tile, its two fills, the top before and after its sizing stage and the top's fill, and the tile's models with fill, byte for byte as in the working build.

Not run or open
---------------

The utilization, the skew with the fill grounded, the 150 MHz grade at 10% more wire capacitance and the rest that run 47 lists stay open. The tile's Metal3 fill is held in the DEF and GDS as abutting rectangles, 2,852 of them narrower than 1 um on their own, so the fill's width and space rules hold on the merged shapes, as the kit's decks read them. A whole ``make signoff`` in a clean clone was not run.
