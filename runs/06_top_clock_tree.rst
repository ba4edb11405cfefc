Top clock tree
==============

The tree of the top is built by the tree builder from the ``clk`` pin on the west edge at the height of the tile band, with leaves of at most 8 sinks. The builder taps the six tile clock pins from the fourth level of its trunk along the band and balances the top's own registers against the latency inside the tiles, which it reads from the tiles' timing views. Two rules are the top's own (``flow/vpa_top/clock.tcl``):

* Each SRAM clock pin leaves the clock net while the tree is built and then joins the leaf net of its own bank's clock gates, so that the SRAM and its pin registers share their branch down to the gates. Buffers go in front of the SRAM's pin until it is clocked within half a buffer's delay of those registers (one to four ``sg13g2_buf_2``).
* Each tile clock pin takes one ``sg13g2_buf_4`` after the tree.

The tree is then followed by the port budgets (the constraints are read again with the tree built), setup repair, and hold repair at the slow and fast corners with a hold margin of 0.1 ns.

Insertion and skew are judged by ``make own-clock-tree`` on the routed top and tiles, flat, with sign-off's extracted parasitics at the slow corner and the 5% derates.

Runs
----

.. list-table::
   :header-rows: 1

   * - tree
     - tile pins (ns)
     - top's own registers, late (ns)
     - insertion (ns)
     - skew (ns)
   * - builder alone, SRAMs on a branch of their own
     - 0.97 to 0.99 (placed estimate)
     - 2.0 to 2.2 (placed estimate)
     - not routed
     - not routed
   * - SRAMs on their gates' leaf nets, no buffers
     - 1.17 to 1.26
     - 1.89 to 2.48
     - 2.477
     - 0.788
   * - two buffers in front of each SRAM, flow's parasitics
     - 1.19 to 1.28
     - 2.12 to 2.49
     - 2.489
     - 0.514
   * - as above, after the slew limit and repair margins of run 07, on sign-off's parasitics
     - 1.21 to 1.27
     - 2.07 to 2.95
     - 2.953
     - 1.108
   * - no ``sg13g2_buf_1`` in the tree, a buffer at each tile pin
     - 1.52 to 1.70
     - 2.43 to 2.80
     - 2.873
     - 0.707
   * - the kit's via resistance in the flow's estimates and extraction
     - 1.51 to 1.62
     - 2.46 to 2.82
     - 2.824
     - 0.638
   * - sink clusters of at most 60 um across
     - 1.22 to 1.31
     - 2.14 to 2.48
     - 2.485
     - 0.579

Cause of the spread
-------------------

The SRAMs first sat at the leaf nets of their banks' clock gates without buffers. The gate and its own small tree take 0.34 to 0.48 ns at the slow corner, so each SRAM was clocked that much before its registers, and the earliest SRAM set the skew. The adaptive buffers bring every SRAM to within 0.07 ns of the mean of its pin registers.

Once sign-off's parasitics were used, the top's registers came out up to 0.45 ns later than in the flow, while the tiles' internal latency comes from their own extracted views. Sign-off extracts each cut at the kit's resistance (20 ohm for Via1 to Via4, 4 ohm for TopVia1), ten times the platform's estimate values, and the trunk nets read two to three times slower (0.096 ns against 0.225 ns on the root net). Branches built of ``sg13g2_buf_1`` grew most, up to 0.5 ns. The top now sets the kit's via resistances for its estimates and extraction (``via_resistances``), keeps ``sg13g2_buf_1`` out of the tree, and bounds the sink clusters to 60 um, which shortened the leaf wires and lowered the insertion.

.. code-block:: text

   clock u_tile_0: pin at 1.297 ns, 1246 sinks, internal latency 1.098 to 1.173 ns, spread 0.075 ns
   clock u_tile_5: pin at 1.311 ns, 1246 sinks, internal latency 1.100 to 1.174 ns, spread 0.075 ns
   clock vpa_top own sinks: 6193, late arrival 2.144 to 2.475 ns
   clock pass  insertion 2.485 ns, limit 4.6 ns
   clock pass  skew 0.579 ns, limit 0.6 ns

The six tile pins lie within 0.09 ns of each other, against the 0.05 ns of the plan, and the top's own registers spread over 0.33 ns, against 0.1 ns. The skew passes with 21 ps to spare, so any change of the tree or of the top's placement must be checked again with sign-off's parasitics. The flow's own estimate of the skew now reads about 0.04 ns below sign-off's.

pclk has a tree of its own, with 88 registers at 0.46 to 0.52 ns.

Hold buffers take 4.8% of the top's standard-cell area (2,438 cells, 30,571 um2), against the limit of 8%.

Unchecked: the tree's balance at the fast corner, which the skew limit does not cover, and the clock slew check of the own scripts (``make own-clock-slew``).
