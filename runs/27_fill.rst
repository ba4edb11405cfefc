Fill of both levels
===================

Release 1.2 fills the block, so that each level meets the kit's density rules without the SoC's fill. The tile fills Activ, GatPoly and Metal1 to Metal5 inside its outline. The top fills the same layers outside the tiles, and TopMetal1 over its whole outline, since the tiles own nothing above Metal5. TopMetal2 stays empty. This run added the fill stages (``make fill-tile``, ``make fill-top``) and ran them on the routed release 1.1 layouts, ``build/tile`` and ``build/top_eco``, into ``build/tile_fill`` and ``build/top_fill``. The tile's logic, cells, placement, pins, LEF and outline are not changed.

Method
------

Metal fill is placed in each level's database as fill shapes (``odb::dbFill_create``), and the database and its DEF are written again. The merge streams the DEF's fill to datatype 22 through the platform's layer map, so the router's check, sign-off's trace and the GDS read the same shapes. Activ is no layer of the database, and GatPoly is a layer that the map streams no fill for and that no check of the database reads. Their fill is therefore added to the streamed GDS alone, in the level's top cell.

``flow/fill/metal.py`` finds the free area of each metal layer from two views of the routed level: the merged GDS, with every cell and macro by its layout, and the DEF read with the LEF files, with every cell and macro by its pins and obstructions. A fill shape keeps the layer's distance from both, so Metal1 fill may lie inside a filler cell between its rails, but never within a cell's LEF shapes. It keeps a larger timing distance from every clock net of the database (392 in the tile, 3,469 at the top) and from the nets listed in ``flow/fill/LEVEL.keepout``, which are empty in this run. A listed name that the DEF lacks stops the stage. That distance holds on the net's own layer and on the layers directly above and below it. At the top, Metal1 to Metal5 also keep the distance from each tile's outline. The free area is opened by the minimum fill width and cut into rectangles of 1 to 5 um (TopMetal1 5 to 10 um), on the kit's 5 nm grid and ``space`` apart, along the layer's routing direction, and a last pass drops any rectangle that comes too close to another. Each rectangle is snapped inwards to the grid, since the even split of a long channel left the first tile fill off the grid. ``flow/fill/settings.toml`` holds every distance and spacing.

The layout tool's own ``density_fill`` with the platform's rules (``fill.json``) was tried on the tile. It took 0.4 s and left Metal1 unfilled at 27.69%, Metal2 at 12.66%, Metal3 at 19.16% and Metal4 at 30.32%, took Metal5 to 50.48%, and filled TopMetal1 and TopMetal2, which the tile does not own. Its fill is laid on a fixed pattern of squares, and most of the tile's free area on Metal2 and Metal3 lies in channels between wires, most of them 1 to 2 um wide. The layout tool therefore holds and writes the fill, but does not place it.

``flow/fill/feol.py`` places Activ fill where no instance is, 1.1 um clear of every cell and macro outline, and then GatPoly fill in what is left, 1.1 um from the Activ fill, by the AFil and GFil rules. In the tile this is the die margin, where Activ fill takes all the room, so the tile gets no GatPoly fill. Its GatPoly is 22.57% without fill, against a minimum of 15%.

Distances
---------

The fill's coupling to a wire falls with its distance, and run 22 found that 10% more wire capacitance takes the flat setup margin from +0.168 ns to -0.065 ns. Each layer's distance is therefore the largest at which both levels still meet the 35% minimum with at least a point to spare. The tile decides every layer, since its free area is far smaller than that of the top outside the tiles. The tile's global density with fill, from ``metal.py --sweep`` with 1.0 um from clock nets (Metal3 also without), in percent:

.. list-table::
   :header-rows: 1

   * - layer
     - drawn
     - 0.42 um
     - 0.5
     - 0.6
     - 0.8
     - 1.0
     - 1.1
     - 1.2
     - 1.5
     - 2.0
     - 3.0
   * - Metal1
     - 27.69
     - 51.55
     - 49.51
     - 47.10
     - 42.79
     - 38.69
     - **36.92**
     - 28.83
     - 28.46
     -
     -
   * - Metal2
     - 11.09
     - **36.49**
     - 34.60
     - 30.76
     - 26.98
     - 23.17
     -
     - 20.00
     -
     -
     -
   * - Metal3
     - 17.62
     - 33.71
     - 30.47
     - 29.24
     - 25.96
     - 23.75
     -
     - 22.19
     -
     -
     -
   * - Metal3, no clock distance
     - 17.62
     - **36.35**
     - 32.41
     - 30.91
     - 27.03
     - 24.41
     -
     - 22.65
     -
     -
     -
   * - Metal4
     - 25.14
     - 47.84
     - 46.47
     - 44.29
     - 41.73
     - 39.32
     - 37.86
     - **37.13**
     - 34.85
     - 31.91
     - 28.38
   * - Metal5
     - 9.44
     - 47.44
     - 46.99
     - 46.44
     - 45.32
     - 44.23
     - 43.65
     - 43.16
     - 41.43
     - **39.24**
     - 33.80

Metal2 and Metal3 stay at the kit's minimum of 0.42 um. Metal3 reaches 35% only without the clock distance, so its fill keeps no more from clock nets than from other wires. Metal1 falls from 36.92 to 28.83% between 1.1 and 1.2 um, where fill no longer fits between the cells' Metal1. The tile's Metal5 fill is spread 2.5 um apart, which holds it near 40% at any distance. At the top it is packed 1.0 um apart, because the top's Metal5 outside the tiles carries the straps and little else, and 2.5 um would leave the top under 35%. TopMetal1 keeps 3.0 um, the TM1Fil.c minimum.

.. list-table:: Fill distances, ``flow/fill/settings.toml``
   :header-rows: 1

   * - layer
     - from any wire (um)
     - from clock and listed nets (um)
     - fill width (um)
     - fill spacing (um)
   * - Metal1
     - 1.1
     - 1.0
     - 1 to 5
     - 0.42
   * - Metal2
     - 0.42
     - 1.0
     - 1 to 5
     - 0.42
   * - Metal3
     - 0.42
     - none
     - 1 to 5
     - 0.42
   * - Metal4
     - 1.2
     - 1.0
     - 1 to 5
     - 0.42
   * - Metal5
     - 2.0
     - 1.0
     - 1 to 5
     - 2.5 (tile), 1.0 (top)
   * - TopMetal1
     - 3.0
     - 3.0
     - 5 to 10
     - 3.0

On Metal1, Metal4 and Metal5 the distance from any wire is already larger than the clock distance, which there only keeps fill from directly above and below clock wires on the next layers.

Density
-------

``make own-density`` now judges every layer that a level fills against the minimum and the maximum, global and in every window, on ``build/tile_fill/final.gds`` and on ``build/top_fill/final.gds``, which holds the filled tiles. A layer that the level does not fill (TopMetal1 and TopMetal2 in the tile, TopMetal2 at the top) may still be under its minimum. ``make own-density-fails`` adds the unfilled release 1.1 tile, which fails on Metal1 to Metal5::

    FAIL  final.gds: outside the kit's density rules on Metal1, Metal2, Metal3, Metal4, Metal5

The unfilled release 1.1 top fails the same way on Activ, Metal1 to Metal5 and TopMetal1. The kit's density deck ran on both filled GDS at 3 threads::

    run_drc.py --path=tile_fill/final.gds --topcell=vpa_tile --density_only --density_thr=3 --mp=1
    run_drc.py --path=top_fill/final.gds --topcell=vpa_top --density_only --density_thr=3 --mp=1

    vpa_tile: Violated rules are : {'TM1.c', 'TM2.c'}
    vpa_top: Violated rules are : {'TM2.c'}
    vpa_top: TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The top's marker database holds one marker, TM2.c, and none on any window rule. The tile's TopMetal1 and TopMetal2 are the top's and the SoC's. Every global figure of the deck equals the script's to the printed 0.01%.

.. list-table:: Global density, and the lowest and highest 800 um window at the top, in percent
   :header-rows: 1

   * - layer
     - rule
     - tile, release 1.1
     - tile, filled
     - top, release 1.1
     - top, filled
     - top windows, filled
   * - Activ
     - 35 to 55
     - 35.43
     - 36.89
     - 32.63
     - 38.25
     - 35.73 to 40.34
   * - GatPoly
     - 15 minimum
     - 22.57
     - 22.57
     - 22.26
     - 22.30
     -
   * - Metal1
     - 35 to 60
     - 27.69
     - 36.92
     - 26.28
     - 38.91
     - 36.87 to 42.10
   * - Metal2
     - 35 to 60
     - 11.09
     - 36.49
     - 13.30
     - 42.08
     - 36.94 to 48.60
   * - Metal3
     - 35 to 60
     - 17.62
     - 36.35
     - 18.53
     - 43.39
     - 36.76 to 53.37
   * - Metal4
     - 35 to 60
     - 25.14
     - 37.13
     - 21.28
     - 38.31
     - 31.81 to 47.27
   * - Metal5
     - 35 to 60
     - 9.44
     - 39.24
     - 12.16
     - 37.63
     - 33.44 to 42.32
   * - TopMetal1
     - 25 to 70
     - 0
     - 0
     - 9.17
     - 44.49
     -
   * - TopMetal2
     - 25 to 70
     - 0
     - 0
     - 0
     - 0
     -

Windows are 25 to 75% on the metals and 25 to 65% on Activ. The tile's two windows, cut to its outline, are within a point of its global figures. Its Activ fill lies in the die margin (482 shapes, 1.47% of the die). At the top, 5.94% of the die lies 1.1 um clear of every instance, and Activ fill takes 4.98% of the die there, GatPoly 0.03%.

Checks
------

Sign-off's checks ran on scratch copies of both levels' configurations under ``build/``, pointed at the filled synthesis netlist, DEF and GDS, and at the top at the filled tile's LEF and GDS. The tile's copy also held a ``[frozen]`` table against ``build/tile/final.def`` that keeps ports, netlist, clock tree, placement, base layers, pins, pin order and outline, and every layer from Via1 up but Metal1 to Metal5. The top's copy keeps its own frozen table, against the routed release 1.0 DEF::

    vpa_tile  PASS  routing      6 of 6 items passed, 84 s
    vpa_tile  PASS  drc          3 of 3 items passed, 155 s
    vpa_tile  PASS  frozen       16 of 16 items passed, 21 s
    vpa_tile  PASS  lvs          9 of 9 items passed, 100 s
    vpa_top   PASS  routing      6 of 6 items passed, 239 s
    vpa_top   PASS  drc          3 of 3 items passed, 409 s
              note: black boxes, not checked inside: vpa_tile (passed in .../fill_tile_decks/report.json)
              note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    vpa_top   PASS  frozen       5 of 5 items passed, 60 s

The tile's drc ran the kit's 862 rules, the extra rules among them, which hold the fill's widths and spacings (AFil.a, AFil.a1, AFil.b, GFil.a to GFil.c, GFil.j, MnFil.a1, MnFil.b, TM1Fil.a and TM1Fil.b). The top's drc leaves the extra rules out, so the kit's deck, extra rules included, also ran on a copy of the filled top that holds only its fill layers (datatype 22)::

    run_drc.py --path=top_fill_only.gds --topcell=vpa_top --no_density --mp=1

    KLayout DRC run for tables 'main' completed in 242.15 seconds
    KLayout DRC run for maximum ruleSet completed in 202.55 seconds
    --- KLayout DRC Check Passed: No DRC violations detected in the layout. ---

Its report lists 862 rules, every fill rule among them, with no marker. The rules between fill and drawn shapes (AFil.c, GFil.d, MFil.c, TM1Fil.c) found nothing to judge in that copy, and the top's drc holds them on the whole GDS.

The tile's LEF in ``build/tile_fill`` is byte for byte that of ``build/tile``. Each filled DEF equals its source with the FILLS section taken out (44,323 fill shapes in the tile, 366,820 at the top), and the top's LEF is unchanged. A second run of each fill target gave the same fill list, DEF and GDS, byte for byte.

Runtimes
--------

.. list-table::
   :header-rows: 1

   * - step
     - tile
     - top
   * - ``make fill-tile``, ``make fill-top``
     - 37 s
     - 4 min 45 s
   * - of which the metal fill (``metal.py``)
     - 30 s
     - 233 s
   * - ``scripts/measure_density.py``
     - 9 s
     - about 3 min
   * - the kit's density deck, 3 threads
     - 50 s
     - 467 s

Not checked
-----------

- Timing with the fill in place, which runs 28, 29 and 31 measure. The net lists ``flow/fill/vpa_tile.keepout`` and ``flow/fill/vpa_top.keepout`` stay empty, since no path with fill needed them (run 31).
- Skew under the fill. Fill keeps at least 1.0 um from clock wires on every layer but Metal3, where it keeps 0.42 um and may lie directly above and below clock wires on Metal2 and Metal4.
- The SoC's TopMetal2, whose TM2.c global minimum fails on the block alone. The project does not set sign-off's ``[decks] density``.
- The revised top of ``build/top_rev``, which the Makefile now fills (``FILL_TOP_FROM``); run 31 gives its figures, equal to these on every layer.
