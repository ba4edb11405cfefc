Clock trees and held fields for release 1.5
===========================================

Release 1.5 lays both levels out again from release 1.5's sources to recover power at the clock trees (L1). The first layouts with trees built from settings alone came to about 62 mW on the power window, short of the 60.28 mW target (run 38), so the registers that the window shows clocked while they hold their value were gated as well. This record gives the trials that decided the trees and that change.

Measuring a tree
----------------

Each trial runs the level's clock tree stage on a fixed placement and prices the tree at the placement's estimate, at the typical corner, with the activity of sign-off's window run on release 1.4 (``activity/activity.tcl`` of run 38) on the registers and clock gates, carried down to the tree's own buffers, whose names change from trial to trial. On release 1.4's tile tree this gives 1.235 mW over the whole workload against sign-off's 1.26 mW, and 1.398 mW on the window. The trials split the tree into the cells in front of the clock gates, which run at the full clock rate, and those behind them.

The tile
--------

Release 1.3's tile tree aimed at the libraries' clock slew of 0.1 ns at the registers and built 325 cells, inverters and 16x buffers among them. The tree builder reports what binds its leaves (tools manual, section Log excerpts): the slew aim and the fanout limit of 8. Slower aims and smaller cells gave fewer and weaker buffers for the same wire:

.. list-table:: Tile tree trials on release 1.3's placement, window activity
   :header-rows: 1

   * - trial
     - settings
     - latency, mean (ns)
     - spread (ns)
     - cells
     - tree (mW)
   * - release 1.3
     - slew aim 0.1 ns, inverters, 1x to 16x
     - 1.057
     - 0.063
     - 325
     - 1.398
   * - e9
     - aim 0.3 ns, 2x and 4x buffers, no inverters, no wide-wire rules, clusters up to 120 um
     - 1.260
     - 0.094
     - 376
     - 1.006
   * - e11
     - e9 with the tile's skew bound at 0.2 ns
     - 1.330
     - 0.102
     - 353
     - 0.999
   * - e12
     - e9 with an aim of 0.5 ns
     - 1.309
     - 0.180
     - 370
     - 0.966
   * - e13
     - e9 with clusters up to 250 um
     - 1.362
     - 0.081
     - 337
     - 1.078
   * - e15
     - aim 0.2 ns, 2x to 8x buffers
     - 1.138
     - 0.108
     - 320
     - 1.084
   * - g1
     - e9, every clock gate driving one level of 4x buffers of its own, eight registers each
     - 1.543
     - 0.276
     - 208
     - 0.960, with gates and registers 0.25 mW more

Below about 1.0 mW the builder would not go: with 1,332 registers behind 63 gates, about 350 of the cells sit behind the gates, and most of the tree's power on the window is spent there while the gates are open (54% of the window's cycles). The uniform gated leaves of g1 took 170 buffers fewer, but the gates then drove long wires to their buffers, the registers' clock slew grew, and the builder no longer balanced the gated branches (0.28 ns of spread), so that attempt was dropped. e9 was taken.

The first layout with e9 failed sign-off's fanout check at the clock entry buffer: placed after the tree, it took over the root net's eleven loads. Held to the fanout limit by ``set_max_fanout`` ahead of the tree, the builder put one more level under the entry buffer (0.24 ns more latency, 0.2 mW more on the window). The entry buffer is now split instead: the root's loads are grouped by position within the limit, and each group takes its own ``sg13g2_buf_8`` beside the pin (two, with 5 and 6 loads). The routed tile's registers lie 1.130 to 1.257 ns after the pin at the flow's estimate.

The top
-------

Release 1.4's top tree aimed at 0.1 ns with 4x to 16x buffers, and about 700 2x buffers in front of early leaves balanced the leaves into a window of 0.1 ns (run 19). Trials on release 1.5's placement:

.. list-table:: Top tree trials, window activity
   :header-rows: 1

   * - trial
     - settings
     - latest sink at placement (ns)
     - cells
     - tree (mW)
   * - release 1.0 settings, release 1.0's placement
     - aim 0.1 ns, 4x to 16x, clusters up to 60 um, window 0.1 ns
     - 2.198
     - 3,133
     - 8.284
   * - s0
     - aim 0.25 ns, 4x and 8x, clusters up to 200 um, window 0.15 ns
     - 3.324
     - 1,653
     - 5.839
   * - s1
     - s0 with an aim of 0.18 ns
     - 2.854
     - 1,609
     - 5.743
   * - s2
     - s0 with a window of 0.1 ns
     - 3.324
     - 2,004
     - 6.170
   * - s3
     - s1 with 16x buffers
     - 2.564
     - 1,508
     - 6.184
   * - s4
     - s0 with an aim of 0.15 ns
     - 2.872
     - 1,601
     - 5.644

A slow aim cost the top insertion without saving power: the first layout with s0 had 3.40 ns of insertion and 0.614 ns of skew over the domain (own clock check, without fill), against the specification's 0.6 ns, because the 5% derates grow with the insertion. s4 was taken.

Two more layouts set how the top meets the tiles. With the tiles' latency taken from their slow view (1.52 ns, which carries the fill), the top balanced its registers 0.25 ns after the tiles' and the skew came to 0.687 ns. The flat timing of the routed tile gives 1.17 to 1.30 ns, so the top's balance now takes 1.25 ns, and the tiles' clock pins, which came out 0.1 ns apart, are balanced among themselves into 0.05 ns. That gave 0.544 ns with the top's leaves in a window of 0.15 ns, and 0.514 ns with 0.1 ns, for about 0.3 mW more, on the flow's extraction. The first whole layout took 0.1 ns, and run 40 gives how the skew on sign-off's extraction changed the top's tree after that.

Held fields
-----------

Sign-off's window activity shows registers that load with every valid word while their value does not change. The largest are the micro-operation delay line of the kernel pipeline (330 registers, 1.20 mW on the window, 22 of its 33 bits constant through the window's convolutions), the weight feed (336 registers, 1.25 mW, the top 13 bits of each 16-bit coefficient constant), and in each tile the op register's fields that a kernel keeps for all its steps with their row copies (about 70 registers). ``eco/r1.5/04_held_fields.patch`` gives these bits a clock gate of their own whose enable is the load condition and a difference between the new and the held value: ``msrc`` to ``shift`` of the delay line's words, bits 4 to 15 of each weight lane, and the op register's fields ``msrc``, ``alu``, ``ra``, ``rb``, ``rf_we``, ``rf_wa``, ``rf_wsrc`` and ``shift`` in the tile. A register that does not load holds what the load would have stored, so the state of every register is release 1.4's in every cycle. The bench passes unchanged. ``make changes-1.5`` proves the tile's synthesis netlist equal to release 1.4's at every output in every cycle from reset on, and the top's kernel pipeline and weight feed, each synthesized alone from both releases' sources, likewise. The whole top's comparison ran out of the checker's budget after 530 s of search without an answer, so it is made unit by unit. The comparison fails, as it must, on a weight feed whose high bits load only when lane 0's change (``tests/cases/held_bad/lane_zero_only.patch``, ``make changes-1.5-fails``).

The first top layout with these fields failed sign-off's gate-level runs from a start of all ones: the tile's assertion that each row's decoded ``ra`` copy matches the op register fired before the reset had reached the tile, because a held field that starts equal to its input never loads. The assertions of the row copies now take the held fields' load condition as their antecedent, as they took the op register's before (``held_load |=> ...``).

On the window the tile's registers fell from 2.948 to 2.704 mW, and its tree with gates from 1.607 to 1.209 mW, so the tile takes 5.447 mW against 6.083 mW.
