Timing with metal fill
======================

Release 1.2 fills both levels with metal. Sign-off's extraction leaves fill shapes out (run 28), so every figure of sign-off and of the hand-off so far is without fill. This run timed the tile, the top and the flat design on the project's own extraction with the fill grounded, wrote both levels' timing models from it, and measured the setup margin that remains against added wire capacitance. Every figure is from commit b3701e5.

The fill stage had not landed, so two fills were made on copies of the routed tile and release 1.1 top by the layout tool's ``density_fill``, with a copy of the platform's ``fill.json`` that leaves out TopMetal1 and TopMetal2:

- the stock fill, with the platform's shapes and spacings (1.0 um to other metal, 1.2 um between shapes), in ``build/rc_try/tile_fill`` and ``top_fill``;
- the dense fill, with the kit's least spacings (0.42 um to other metal, 0.6 um between shapes) and 2 x 2 um shapes besides, in ``build/rc_try/tile_dense`` and ``top_dense``.

.. list-table:: Fill of each quick fill, in percent of the level's area, and the wire capacitance that it adds at the slow corner
   :header-rows: 1

   * - fill
     - level
     - shapes
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - added capacitance
   * - stock
     - tile
     - 18,408
     - 0
     - 1.57
     - 1.54
     - 5.18
     - 41.04
     - +3.31%
   * - stock
     - top
     - 138,416
     - 0.90
     - 4.83
     - 5.14
     - 5.87
     - 10.57
     - +2.37%
   * - dense
     - tile
     - 32,550
     - 12.03
     - 6.99
     - 5.10
     - 9.90
     - 53.22
     - +6.14%
   * - dense
     - top
     - 286,927
     - 11.17
     - 9.92
     - 8.66
     - 11.43
     - 15.45
     - +6.28%

Neither reaches the kit's global minimum of 35% on Metal2 and Metal3 (the levels have 11 to 18% there without fill, run 22), so the fill stage will most likely add more.

Method
------

``make fill-parasitics`` extracts each level's filled DEF as sign-off does, with every fill shape a wire of ``VSS`` (run 28). ``make own-fill-timing`` then times, in the layout tool, the tile alone, the top with the tile's with-fill models, and the top flat with its six tiles (``scripts/flat_timing.tcl``), in the functional and shift modes, at the slow and fast corners. Each session reads the mode's constraints with the built clock tree, their uncertainty (0.225 ns setup, 0.05 ns hold) and 5% derates, and the kit's cell libraries, as the own flat check does. Each report ends in a verdict line, and the target fails on a negative setup or hold slack at either corner, on a driver with a load but no parasitics, and on a missing report. ``make own-nofill-timing`` times the released layouts on sign-off's SPEF in the same way. ``make own-fill-timing-fails`` shows the extraction refusing a DEF without fill (``tests/cases/fill_bad/part.def``), the level timing failing a path 1.8 ns late, and the verdict failing a report without its verdict line and a missing report.

The whole chain from an empty ``build/checks/fill`` (parasitics, timing with and without fill, views, model comparison, margin, keepout list and the failing cases) took 57 s with ``make -j3 THREADS=2``.

Setup and hold
--------------

.. list-table:: Worst slack in ns, kit libraries; setup at the slow corner with maximum RC, hold at the fast corner with minimum RC
   :header-rows: 1

   * - timing
     - mode
     - setup, no fill
     - stock fill
     - dense fill
     - hold, no fill
     - stock fill
     - dense fill
   * - tile
     - func
     - +0.168
     - +0.134
     - +0.103
     - +0.058
     - +0.061
     - +0.058
   * - tile
     - shift
     - +28.879
     - +28.876
     - +28.880
     - +0.058
     - +0.061
     - +0.058
   * - top
     - func
     - +0.822
     - +0.754
     - +0.642
     - +0.076
     - +0.079
     - +0.078
   * - top
     - shift
     - +1.862
     - +1.861
     - +1.857
     - +0.076
     - +0.079
     - +0.078
   * - flat
     - func
     - +0.168
     - +0.134
     - +0.103
     - +0.076
     - +0.079
     - +0.078
   * - flat
     - shift
     - +1.862
     - +1.861
     - +1.857
     - +0.076
     - +0.079
     - +0.078

The figures without fill equal those of runs 22 and 24 (flat +0.168 and +0.076). Every figure with fill passes. The flat worst setup path is still the tile's, ``op_fields[13]`` to ``g_row[1].u_pe.x[0]``, and the dense fill takes 65 ps from it. Hold changes by at most 3 ps and never falls. Hold at the slow corner and setup at the fast corner pass with wide margins in every report.

With the flow platform's libraries, which sign-off reads, the same sessions give the sign-off figures without fill, and with the dense fill:

.. list-table:: Worst slack in ns, functional mode, the platform's libraries
   :header-rows: 1

   * - timing
     - setup, no fill
     - dense fill
     - hold, no fill
     - dense fill
   * - tile
     - +0.375
     - +0.309
     - +0.091
     - +0.091
   * - top
     - +0.883
     - +0.704
     - +0.087
     - +0.093
   * - flat
     - +0.375
     - +0.310
     - +0.087
     - +0.093

Margin against added capacitance
--------------------------------

``make fill-margin`` raises ``*C_UNIT`` of every slow-corner SPEF by 10% and by 20%, as run 22 did for 10%, and interpolates where each setup slack crosses zero. The top alone keeps the tile's models of the unscaled extraction, so its margin is against its own wires.

.. list-table:: Functional setup at the slow corner, ns, and the added capacitance that the margin lasts to
   :header-rows: 1

   * - timing
     - fill
     - as extracted
     - +10%
     - +20%
     - lasts to
   * - tile and flat
     - none
     - +0.168
     - -0.065
     - -0.296
     - +7.2%
   * - tile and flat
     - stock
     - +0.134
     - -0.102
     - -0.336
     - +5.7%
   * - tile and flat
     - dense
     - +0.103
     - -0.136
     - -0.372
     - +4.3%
   * - top
     - none
     - +0.822
     - +0.492
     - +0.132
     - about +24%
   * - top
     - stock
     - +0.754
     - +0.384
     - +0.028
     - about +21%
   * - top
     - dense
     - +0.642
     - +0.260
     - -0.106
     - +17.1%

Without fill the tile's slack at +10% is -0.066 ns alone and -0.065 ns flat, as in run 22. Shift mode lasts beyond +20% at every level (about +62% at the top and flat). With the dense fill, the block's margin ends at 4.3% more wire capacitance, against 7.2% unfilled. Fill adds capacitance unevenly: the dense fill added 6.1% to the tile's wire capacitance and took 65 ps from the worst path, where a uniform 6.1% takes about 140 ps. The figures of this table are therefore a bound for a fill that adds to every wire alike, not a forecast of the fill stage's result.

Paths near the limit
--------------------

``make fill-keepout`` lists, for each level, the nets of every functional setup path whose slack with fill is under the fill's loss on that level's worst path, that is, every path that a fill twice as heavy would break. The fill stage reads such a list from ``flow/fill/LEVEL.keepout``. With the dense fill the thresholds were 0.065 ns at the tile and 0.180 ns at the top, and no path is under them (the worst are +0.103 and +0.642 ns), so both lists are empty and no keepout file is committed. Run with a threshold of 0.2 ns, the generator lists 183 nets of 14 tile paths.

Timing models with fill
-----------------------

``make fill-views`` writes both levels' models at the slow, typical and fast corners from the SPEF with fill, with ``flow/views_signoff.tcl``, one corner a session, the top's with the tile's with-fill models. ``make fill-models`` compares each with its level's own timing on the same SPEF, as the hand-off does (5% and 5 ps).

.. list-table:: Model figures off by more than 5% and 5 ps
   :header-rows: 1

   * - level
     - corner
     - no fill (run 23)
     - stock fill
     - dense fill
   * - top
     - slow, typical, fast
     - none of 20 (run 24)
     - none of 20
     - none of 20
   * - tile
     - slow
     - none of 34
     - none of 34
     - none of 34
   * - tile
     - typical
     - ``w_op_in`` input setup, 7 ps
     - the same, 8 ps
     - the same, 9 ps
   * - tile
     - fast
     - ``w_op_in``, ``w_act_in``, ``n_rdata``, ``n_halo`` input setup, 6 to 7 ps
     - the same four, 6 to 7 ps
     - the same four, 7 to 8 ps

The five listed figures miss with fill too, by a little more, and no other does. With the dense fill nearly every figure of the tile's fast model is 6 to 10 ps off in the direction of a late clock, inputs and outputs alike, and only these five, which are small figures, exceed 5%. The cause is the same: the wire from the tile's ``clk`` pin to its first clock buffer, 62.8 fF at the slow corner without fill and 76.7 fF with the dense fill, is lumped into the pin's capacitance (80.4 fF in the dense fast model), so the driver of the comparison (``sg13g2_buf_4``) sees the whole of it, where in the layout the wire's resistance shields part of it.

A view cannot hold a wire's resistance at a pin. Set by hand to 60 fF in a copy of the dense fast model, the pin's capacitance moved every figure about 0.75 ps per fF, and at 70 fF all 34 figures passed. That value fits one driver only and understates the load that the SoC's clock tree must drive by 10 fF, so it was not adopted. The cause goes only with a clock buffer beside the tile's ``clk`` pin, which changes the tile's layout and the top's clock balance. The five figures stay in the list of model misses, with the wire and the figures above.

Not checked
-----------

- The fill stage's own fill, which had not landed. Every figure above must be measured again on ``build/tile_fill`` and ``build/top_fill``.
- Timing at the typical corner, where only the models were compared.
- Crosstalk, and any effect of fill on the clock skew beyond what the timing above includes.
