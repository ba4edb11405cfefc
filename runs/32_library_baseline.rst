Release 1.2 on the kit's cell library
=====================================

Sign-off reads the standard-cell Liberty files of the flow platform, revision 0.1.3 (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), unless a configuration names a library for each corner. Synthesis, layout, the own checks and the hand-off models read the kit's own files, revision 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``). The delay tables of the two revisions agree to about 0.1%; revision 0.1.4 gives input pin capacitance as a range and sets most pins higher. The SRAM's Liberty files also differ between the platform and the kit.

This run signed off release 1.2 as released, on scratch copies of its two configurations (not committed) that add three ``[[corner]]`` entries with ``lib`` set to the kit's files, and the kit's SRAM Liberty files under the SRAM's ``[[macro]]``::

    [[corner]]
    name = "slow_1p08V_125C"
    role = "slow"
    lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

The layouts were those of release 1.2 in ``build/tile_fill`` and ``build/top_fill``, from commit e84565b. Release 1.2's own configurations, in ``signoff/r1.2/``, keep the platform's library that they were signed off with.

Results
-------

Every check passed on both levels but the record check of the tile, whose setup slack moved by more than its tolerance of 0.15 ns, and the top's ``levels`` check, which reads the tile's verdict::

    fail setup_slack_ns: 0.16844, recorded as 0.37546 (within 0.15)
    SIGNOFF FAIL vpa_tile (not signed off): 29 passed; failed: record
    SIGNOFF FAIL vpa_top (not signed off): 31 passed; failed: levels

The electrical rules (slew, capacitance, fanout) passed at both levels on both libraries, 19 of 19 items each.

.. list-table:: Sign-off figures of release 1.2, without fill, on each library
   :header-rows: 1

   * - figure
     - tile, platform 0.1.3
     - tile, kit 0.1.4
     - top, platform 0.1.3
     - top, kit 0.1.4
   * - setup, slow corner
     - +0.375 ns
     - +0.168 ns
     - +0.883 ns
     - +0.821 ns
   * - setup, typical and fast
     - +1.351, +1.726 ns
     - +1.309, +1.697 ns
     -
     -
   * - hold, fast corner
     - +0.091 ns
     - +0.059 ns
     - +0.086 ns
     - +0.076 ns
   * - hold, slow and typical
     - +0.307, +0.168 ns
     - +0.254, +0.131 ns
     -
     -
   * - power, workload
     - 4.72 mW
     - 4.82 mW
     - 53.68 mW
     - 54.47 mW
   * - clock power
     - 1.153 mW
     - 1.185 mW
     - 8.290 mW
     - 8.420 mW
   * - SRAM power
     -
     -
     - 33.39 mW
     - 33.98 mW
   * - static IR drop, VDD
     - 0.172 mV (0.014%)
     - 0.178 mV (0.015%)
     - 2.575 mV (0.215%)
     - 2.578 mV (0.215%)
   * - worst clock slew
     - 65.4 ps
     - 68.5 ps
     - 65.7 ps
     - 68.1 ps

The tile's worst setup path is the one of review finding J2: from the op register through the read address decode of the register files, the ALU and the X select. The higher input capacitance of revision 0.1.4 slows its wide fanout from the op register. On the kit's library without fill, sign-off's +0.168 ns equals the own timing of run 29 to the picosecond.

LEF files
---------

Sign-off reads ``sg13g2_tech.lef``, ``sg13g2_stdcell.lef`` and the SRAM's LEF from the flow platform (``$FLOW_HOME/platforms/ihp-sg13g2/lef``). The flow reads the kit's technology and cell LEF files from ``libs.ref/sg13g2_stdcell/lef`` and the kit's SRAM LEF. The SRAM LEF files are equal. The cell LEF files differ in one line, ``BUSBITCHARS "<>"`` in the platform's against ``"[]"``. The technology LEF files differ in these:

- Metal2 has ``WIREEXTENSION 0.10`` in the platform's file only.
- TopMetal1's pitch is 2.28 um in the platform's file and 3.28 um in the kit's.
- TopMetal2 has a spacing table for wide lines in the kit's file only.
- The generated via rules above Metal5 are named ``viagen56`` and ``viagen67`` in the platform's file and ``viaTop1Array`` and ``viaTop2Array`` in the kit's, with other enclosures (Metal5 0 against 0.1 um, TopMetal1 0.61 against 0.42 um, and 0.55 against 0.5 um on TopVia2).

None of these changes a layout that sign-off reads: no bus of the design is written with angle brackets, the DEF files carry every via that they use, including the grid's TopVia1 arrays, and no signal runs on TopMetal1 or TopMetal2. Sign-off's DRC and LVS read the GDS with the kit's decks. ``[platform] lef`` could point sign-off at the kit's files; it is left as it is, since those files pass every check of both levels as read.

Not run
-------

The kit's SRAM Liberty files were read only in this run and in release 1.3's configurations; the flow already read them. The own timing with fill was not repeated, since it already reads the kit's library (run 29).
