Fill and density of release 1.0
===============================

The integration notes did not say whether the block is filled. Run 22 read the flow, counted the shapes on the kit's fill datatypes in both levels' GDS, measured every layer's density against the kit's density rules, and measured how the block's timing moves with added wire capacitance. Every input is the release-1.0 build (df1006c): copies of ``tile/final.gds`` and ``top/final.gds``, and the hand-off netlists and sign-off SPEF files.

Fill
----

The flow places only the kit's filler cells, and the GDS merge adds no shapes but the pins' drawing copies. No layer of either GDS has a shape on datatype 22 (filler), 20 (Activ mask), 23 (nofill) or 24 (slit), nor on ``NoMetFiller`` (160/0). The filler cells themselves carry Activ and GatPoly (``sg13g2_fill_8`` is 37% Activ and 36% GatPoly by area), which count in the figures below.

Sign-off's reports of release 1.0 say, in the drc check::

    vpa_tile  ran 862 KLayout rules; markers in .../vpa_tile/drc
    vpa_tile  note: density was not checked
    vpa_top   ran 590 KLayout rules; markers in .../vpa_top/drc
    vpa_top   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    vpa_top   note: density was not checked

and both release runs note that the extra rules were not run for a release of over 10,000 cells, and that density was not checked.

The logs of the main deck show the fill spacing and width rules executed (``AFil.c`` to ``TM2Fil.c``) and no density rule. The density deck is ``rule_decks/density.drc``, which the main deck does not include.

Density
-------

Both GDS copies went through the kit's density deck at 4 threads, and through ``scripts/measure_density.py`` (``make own-density``)::

    run_drc.py --path=tile/final.gds --topcell=vpa_tile --density_only --density_thr=4 --mp=1
    run_drc.py --path=top/final.gds --topcell=vpa_top --density_only --density_thr=4 --mp=1

The deck took 48 s on the tile and 657 s on the top, the script 9 s and about 3 minutes. With no prBoundary in either GDS the deck takes the layout's extent as the die, 373,086 and 5,067,300 um2, as the script does. Its verdicts::

    vpa_tile: Violated rules are : {'TM2.c', 'M4.j', 'M5.j', 'M1.j', 'TM1.c', 'M3.j', 'M2.j'}
    vpa_top: Violated rules are : {'M2.j', 'TM1.c', 'M1Fil.h', 'AFil.g', 'M4Fil.h', 'M3.j', 'M2Fil.h', 'M3Fil.h', 'M5.j', 'M4.j', 'M5Fil.h', 'M1.j', 'TM2.c'}

Every global figure of the deck's log equals the script's to the printed 0.01%. The top's failing windows in the deck's marker database number 1, 24, 24, 23 and 24 on Metal1 to Metal5, with lowest figures of 24.322, 10.399, 15.533, 16.29 and 8.431%, the same as the script's. The deck drops every window of the tile, since no 800 um window fits inside a die 420 um wide, so the tile's windows rest on the script alone. The figures are in the integration notes, section Fill and density.

Timing sensitivity
------------------

Each sign-off SPEF was copied with its ``*C_UNIT`` raised by 10% (1.12 to 1.232 PF at the slow corner, 0.88 to 0.968 PF at the fast), which raises every ground and coupling capacitance alike. The tile and the top (with the tiles' models) were timed with the project's constraints and the libraries that sign-off reads, and the flat design with ``scripts/flat_timing.tcl`` and its own libraries. Each baseline equals the figure of run 20.

.. list-table::
   :header-rows: 1

   * - timing
     - setup, slow (ns)
     - with 10% more
     - hold, fast (ns)
     - with 10% more
   * - tile
     - +0.375
     - +0.141
     - +0.091
     - +0.092
   * - top
     - +0.915
     - +0.557
     - +0.086
     - +0.091
   * - flat
     - +0.168
     - -0.065
     - +0.076
     - +0.080

The flat worst path (``u_tile_4/op_fields[13]`` to ``u_tile_4/g_row[1].u_pe.x[0]``) is the tile's sign-off worst path. The tile alone gives it +0.168 ns with the kit's cell library (``libs.ref``, revision 0.1.4) and +0.375 ns with the flow platform's copy (revision 0.1.3), which sign-off reads. The layout and the own checks read the kit's.

Not checked
-----------

- The real rise in wire capacitance from the SoC's fill, which needs its fill pattern and an extraction that models floating fill.
- Skew under uneven fill.
- Fill over the SRAM arrays. The SRAM layouts carry no nofill shape and the kit's SRAM datasheet does not mention fill.
