Release 1.6 layouts at 6.666 ns
===============================

Both levels were laid out again from release 1.6's sources at the grade's period (``make top-1.6``, ``CLK_PERIOD=6.666``), and each layout was judged on sign-off's timing group at both periods and on the own timing with the fill grounded, with the margin at 10% and 20% more wire capacitance at both periods. The runs differ only in the settings named below, and each started from synthesis. A whole layout of both levels took about 2 minutes at 4 threads.

The sources
-----------

The compute reset's last stage is copied for the control units, the kernel pipe, the halo feeder, the weight feed, the result output, each of the eight banks and each tile (``eco/r1.6/03_reset_copies.patch``). Each copy loads from the stage before, so all 19 copies and the control units' register, which keeps its name ``u_reset.logic_stage``, release in the same cycle. ``copies_agree`` asserts from the second edge on that every copy equals ``logic_stage``. ``make top-changes-1.6`` proves the top, with its other units as black boxes, equal to release 1.5's at every output and every pin of those units in every cycle after a reset of 10 cycles, the specification's minimum. It refutes both cases of ``tests/cases/reset_bad``: the tiles' copies loaded a stage early, and the result output's a stage late (``make changes-1.6-fails``). The tile's sources are release 1.5's, and ``make tile-changes-1.6`` proves its synthesis at 6.666 ns equal to release 1.5's at every output in every cycle after reset. The reset-domain check passes the copies as resets of the ``clk`` domain.

The tile
--------

The tile was synthesized at 6.666 ns with release 1.3's late derate of 1.20 (13,028 cells, 12,655 in release 1.5), and repair aims 0.3 ns past the period. After the clock tree the buffers on ``rst_n`` (228) are taken out and the tree builder builds a balanced tree of 224 ``sg13g2_buf_4`` and ``sg13g2_buf_8`` for its 1,331 loads. The first run stopped there, because ``rst_n`` drove several repair buffers, not one port buffer as the script expected, and the tree now starts at the port's net. The tile stayed as it is through the top's runs below.

.. list-table:: The tile, slack in ns
   :header-rows: 1

   * - check
     - 7.5 ns
     - 6.666 ns
   * - sign-off setup, without fill
     - +0.731
     - +0.289 (``w_op_in`` to the held fields' clock gate)
   * - sign-off hold
     - +0.098
     - +0.098
   * - setup with the fill grounded
     - +0.702
     - +0.219
   * - at 10% more wire capacitance
     - +0.568
     - +0.084, lasting to 15.8%

The tile's cells take 218,775 um2, 60.5% of its core in release 1.2's outline.

The top
-------

.. list-table:: The top's layouts, slack in ns (flat: the top with its tiles)
   :header-rows: 1

   * - layout
     - change
     - sign-off at 6.666 ns, without fill
     - flat with the fill grounded, 6.666 ns
     - flat at 10% more capacitance, 6.666 ns
   * - b
     - copies with trees
     - not judged
     - not judged
     - not judged
   * - c
     - trees on the right nets, tie cells split
     - +0.175
     - +0.058
     - -0.190
   * - d
     - setup repair at a higher price of area
     - +0.273
     - +0.247
     - +0.118
   * - e
     - tie groups within 40 um
     - +0.378
     - +0.301
     - +0.118

Layout b built balanced trees behind only 7 of the 13 copies that drive more than one unit's pins. The script took the net with the most pins among a copy's output and the outputs of the cells that it drives, which for the other six was the copy's own output or, through the scan chain, the output of the next flop, so their nets kept the placer's buffers. The tree's root is now the output of the gate that joins the copy with ``test_mode``, past any buffer.

Layout c put every copy on its own tree (1,513 loads for the control units, 1,076 for the kernel pipe, 960 for the halo feeder, 466 for the result output, 341 for the weight feed, 194 for each column bank and 130 for each weight bank, and one tile pin for each tile's copy). Its worst path at 10% more capacitance was a data path, the load engine's write data to bank 4::

    u_load_engine.u_request.q[27]$_DFF_PP0_/Q   3.841
    rebuffer4390 ... load_slew17840 ... load_slew17845 (sg13g2_buf_1, buf_2)
    rebuffer15045/X (sg13g2_buf_1)   cap 0.107 pF   slew 0.677 ns   8.383
    _18038_/Y (sg13g2_inv_2)        cap 0.198 pF   slew 0.628 ns   9.232
    u_bank_4.din[27]$_DFF_P_/D                                      9.310
    slack (VIOLATED)                                               -0.190

The layout tool's setup repair had stopped where one percent of the period cost more than 1.4% of area, with 1.12 mm2 of the top free (176% of its cells), and had not tried its higher prices at a miss of over 4% of the period. Layout d raises the price to 20% of area for a percent of the period and has the repair close every end in reach (``repair_area_per_period`` in ``flow/r1.6/vpa_top.tcl``, and the tools manual). The top's cells grew from 643,029 to 676,720 um2.

Layout c also failed sign-off's parasitics check on one net, ``spare_sequencer_low_1``, which the extraction found partly open. The router's wiring of that spare tie net came out differently in layout d and the check passed, so no change was made for it.

The tie cells (M2)
------------------

Synthesis gives the top two tie cells, with 1,137 and 1,171 loads at the floorplan, and in release 1.5 the timing-driven global placement strung them into buffer trees, which the repairs kept to the end (204 buffers up to 20 deep behind the reset pins of 651 flip-flops). From layout c the tie nets are held through the global placement, and before any repair each tie cell's loads are split by position into groups of at most 8, each with a tie cell of its own at the group's middle on a net that the repairs leave as it is. In layout d 493 tie cells served 2,308 loads, but groups of sparse loads, such as the compute reset's copies, spanned the die, and ``make own-tie-cells`` found 76 loads over 60 um from their tie cell (up to 115 um). Layout e also splits a group wider than 40 um, which gave 802 tie cells from the two and 865 in all, the farthest load 58.0 um from its tie cell, and no buffer on any constant net of either level.

The chosen layout
-----------------

Layout e is release 1.6's layout. On it, without fill, sign-off gives the top +1.212 ns at 7.5 ns and +0.378 ns at 6.666 ns, hold +0.082 ns. With the fill grounded the top and the flat design keep +1.091 and +1.135 ns at 7.5 ns, and +0.257 and +0.301 ns at 6.666 ns, with +0.166 and +0.118 ns at 10% more capacitance. The own clock check gives an insertion of 2.900 ns and a skew of 0.531 ns on the tile's extraction with the layout tool's nominal rules. Hold cells take 4.76% of the top's cell area and 0.36% of the tile's. The power check of the top alone gives 61.305 mW on the window at 7.5 ns, each tile at 5.411 mW, under the goal of 61.52 mW.

What was not tried: the tile kept its first layout, since its margin at 10% more capacitance in the grade (+0.084 ns) is positive, and a higher repair price for the tile would add area to a tile that is already over its utilization target.
