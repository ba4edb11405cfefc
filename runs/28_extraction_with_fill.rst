Extraction with metal fill
==========================

Release 1.2 adds metal fill to both levels. The fill is held in the database and in the DEF's FILLS section as fill shapes, not as wires of a net. This run measured whether the flow's extraction and sign-off's extraction count those shapes, and set up the project's own extraction with fill for the timing of run 29. Every figure is from commit b3701e5 on the routed tile and release 1.1 top (``build/tile``, ``build/top_eco``) and sign-off's parasitics runs of them (``build/signoff/handoff_vpa_tile``, ``handoff_vpa_top``).

The fill stage had not landed when this run was made. Fill was therefore made on copies by the layout tool's ``density_fill`` with a copy of the platform's ``fill.json`` that leaves out TopMetal1 and TopMetal2 (``build/rc_try/tile_fill``, ``top_fill``).

Sign-off's extraction
---------------------

Sign-off reads the DEF, writes a database, and runs OpenROAD on it with the kit's OpenRCX rules (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, model 0), after setting the cut resistances of ``Cont`` to ``TopVia2`` (22, 20, 20, 20, 20, 4 and 2.2 ohm). It extracts once and writes the corner files with ``*C_UNIT`` 1.12 PF at the slow corner, 1 PF at the typical and 0.88 PF at the fast. Resistance is not scaled.

The flow's own extraction at the end of routing runs in the layout tool with the platform's ``rcx_patterns.rules``, which is the same file.

Small case
----------

One routed net of the tile, ``net3643``, was taken with the fill shapes near it. It is 269.0 um long, on Metal2, Metal3 and Metal4, and its longest piece is on Metal4. Every fill shape of the filled copy farther than 3 um from the net, or on a layer more than one from the net's layer, was removed, which left 137 shapes: 9 on Metal3 under it, 28 on Metal4 beside it and 100 on Metal5 over it. The copy was then extracted with and without the shapes, in OpenROAD with sign-off's settings and in the layout tool with the same rules. Sign-off itself ran on a scratch copy of the tile's configuration whose ``[files] def`` named the DEF with the 137 shapes (``signoff run ... --only parasitics --out build/signoff/rc_case_fill``), and on the released DEF (``rc_case_nofill``).

.. list-table:: Capacitance of ``net3643`` at the typical corner, fF
   :header-rows: 1

   * - extraction
     - fill
     - total
     - to ground
     - coupling
   * - sign-off
     - none
     - 32.29
     - 26.84
     - 5.46
   * - sign-off
     - 137 shapes
     - 32.29
     - 26.84
     - 5.46
   * - OpenROAD, sign-off's settings
     - the same shapes as wires of VSS
     - 37.18
     - 31.76
     - 5.42
   * - layout tool
     - none
     - 32.04
     - 20.15
     - 11.89
   * - layout tool
     - 137 shapes
     - 35.20
     - 23.32
     - 11.89
   * - layout tool
     - the same shapes as wires of VSS
     - 37.49
     - 26.58
     - 10.91

Sign-off's export kept the fill (``FILLS 137 ;`` in its ``layout/final.def``), and its three SPEF files of both runs differ only in the date line. At the slow corner the net has 36.17 fF with and without fill, and the run's wire capacitance figures are the same to the last digit (132.684, 118.468 and 104.252 pF). OpenRCX leaves fill shapes out of the extraction entirely.

The layout tool counts them. With the shapes it adds 3.16 fF (9.9%) to the net's ground capacitance, and with the same shapes grounded it adds 5.45 fF (17.0%). Its extraction takes fill as floating metal, which adds less than grounded metal does.

The whole tile shows the same. With the 18,408 shapes of the filled copy, OpenROAD with sign-off's settings writes the same SPEF as without them. Grounded, they add 3.31% to the tile's wire capacitance. The layout tool adds 2.14% for the shapes as fill and 3.31% for them grounded.

Own extraction
--------------

``scripts/fill_parasitics.tcl`` reads a copy of a level's DEF into OpenROAD with the platform's LEF files (at the top also the tile's abstract), as sign-off's export does. In the copy, ``flow/def_vias.py`` has written the vias of generate rules that the platform's LEF lacks as shapes, as the flow does for its own DEF. It turns every fill shape into a special wire of ``VSS`` and removes the fill shape, sets sign-off's cut resistances, extracts with the kit's rules at model 0 and writes the slow, typical and fast files with sign-off's capacitance units. It stops on a DEF without fill. ``make fill-parasitics`` runs it on ``FILL_TILE`` and ``FILL_TOP`` (by default ``build/tile_fill`` and ``build/top_fill``) into ``build/checks/fill/parasitics/``, in 5 s for the tile and 22 s for the top.

OpenROAD is used rather than the layout tool, because the own extraction must equal sign-off's except for the fill. The layout tool's extraction of the released tile gives 2.1% more capacitance than sign-off's and parts it differently between ground and coupling. The same script without the fill step gives, on the released DEF of each level, SPEF files equal to sign-off's except for the header.

Grounded fill as an upper bound
-------------------------------

A floating fill shape is a conductor between the net and its surroundings. The net's capacitance to it is in series with the shape's capacitance to ground and to other nets, and that series value is below the net's capacitance to the shape alone. Grounding the shape makes the series value equal to that capacitance, which is its largest value. A grounded shape also screens the net from its neighbours, so coupling falls a little while ground capacitance rises more, as in the table above. The timing of run 29 takes coupling capacitance as grounded, so it reads the total, and the total with grounded fill is never below the total with the same fill floating. The layout tool's own figures for the small case (9.9% floating against 17.0% grounded) agree.

Not checked
-----------

- The fill of the fill stage itself, which had not landed. Both quick fills of run 29 leave Metal2 and Metal3 of both levels under the kit's global minimum of 35%, so the stage's fill is likely to add more capacitance than they do.
- Crosstalk through floating fill, which the project's timing does not analyse.
- Activ and GatPoly fill, which is only in the GDS and is not extracted.
