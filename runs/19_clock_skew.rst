Clock skew of the domain
========================

The skew over the whole ``clk`` domain, from the earliest sink to the latest with the 5% derates of the specification and sign-off's parasitics at the slow corner, was 0.591 ns in run 16, 9 ps under the limit of 0.6 ns. The review of the frozen design asked for 0.55 ns or less with insertion at most 4.6 ns. Every figure below is from ``make own-clock-tree`` with sign-off's parasitics of both levels (``signoff run ... --only slack,clocks`` on the top, ``--only slack`` on the tile), on the RTL of 9fa9619 and later, with the seven-word result output.

Cause
-----

The skew adds three parts. The 5% derates, with no common-path credit, part each sink's late and early arrival by about a tenth of its insertion, so 2.4 to 2.7 ns of insertion gives about 0.24 ns before any spread. The top's own registers were spread over 0.21 ns (the plan's budget is 0.1 ns), and the tile pins over 0.06 ns (plan 0.05 ns). And the tile pins sat late: each took a ``sg13g2_buf_4`` after the tree, which clocked the tiles' registers up to 0.1 ns after the top's latest ones::

    clock u_tile_3: pin at 1.528 ns, 1246 sinks, internal latency 1.097 to 1.172 ns, spread 0.075 ns
    clock vpa_top own sinks: 6391, late arrival 2.396 to 2.604 ns
    clock pass  insertion 2.700 ns, limit 4.6 ns
    clock pass  skew 0.574 ns, limit 0.6 ns

The earliest sinks were the top's kernel pipeline and the halo feeder, at 2.04 to 2.13 ns early, the latest the tiles' register files.

Attempts
--------

Without the tile pin buffers (A), the tile pins came 0.17 ns earlier and the tiles sat inside the top's spread, but tiles 1 and 2 were then the earliest sinks. A tighter skew bound for the tree builder (C, ``-max_skew`` 0.03 in place of 0.1) gave exactly the same tree.

The tree is then balanced after it is built (``balance_leaves`` in the top's clock script). Each leaf driver whose sinks, and each tile pin whose tile with its own latency from the slow view, are clocked more than 0.1 ns before the latest sink on the placement's estimate takes a buffer in front of its clock input, unless that would take it past the latest sink, in up to three rounds. A first version (B) used ``sg13g2_buf_1`` at the leaves and ``sg13g2_buf_16`` at the tiles. It overshot: the single-strength buffer took 0.14 ns at sign-off where the estimate gave 0.11, so the lifted leaves became the latest sinks, and the tiles' large buffers loaded the trunk, which moved every sink 0.08 ns later. With ``sg13g2_buf_2`` at the leaves and ``sg13g2_buf_8`` at the tiles (D) the skew fell to 0.495 ns. Keeping a lifted leaf 0.03 ns clear of the latest sink (E) gave 0.464 ns.

Those runs used an outline 15 um taller than the frozen one, which the seven-word result output had brought. Back on the frozen outline (2747.04 x 1844.64 um) the tree came out 0.14 ns faster, and the same two settings gave 0.501 ns (F) and 0.526 ns (G). On the frozen outline the placement's estimate follows sign-off with a scatter of 0.028 ns (sign-off = 0.156 + 0.991 x estimate over 1,700 leaf drivers), but a few branches read up to 0.18 ns later at sign-off. The worst, ``clknet_leaf_81_clk``, spans 300 x 300 um and is routed over 2.1 mm of Metal4 and Metal5 around the SRAM stacks, and its branch held the latest sinks of G. Balancing on the global routes instead (H), which see such detours, lifted 1,301 leaves and gave 0.505 ns, no better than F, with six times the buffers.

The flow keeps F: leaves balanced on the placement's estimate with no clearance, 712 buffers in three rounds.

.. list-table::
   :header-rows: 1

   * - layout
     - outline height (um)
     - tile pins (ns)
     - top's own late (ns)
     - insertion (ns)
     - skew (ns)
     - setup, hold at sign-off (ns)
   * - run 16, RTL before 9fa9619
     - 1844.64
     - not recorded
     - not recorded
     - 2.630
     - 0.591
     - +1.027, +0.095
   * - tile pin buffers
     - 1859.76
     - 1.490 to 1.528
     - 2.396 to 2.604
     - 2.700
     - 0.574
     - +0.952, +0.085
   * - A, none at the tile pins
     - 1859.76
     - 1.294 to 1.354
     - 2.376 to 2.583
     - 2.583
     - 0.527
     - +0.738, +0.089
   * - B, balance with ``buf_1``, ``buf_16`` at tiles
     - 1859.76
     - 1.408 to 1.479
     - 2.428 to 2.707
     - 2.707
     - 0.552
     - +0.919, +0.099
   * - C, A with ``-max_skew`` 0.03
     - 1859.76
     - 1.294 to 1.354
     - 2.376 to 2.583
     - 2.583
     - 0.527
     - +0.738, +0.089
   * - D, balance with ``buf_2``, ``buf_8`` at tiles
     - 1859.76
     - 1.405 to 1.440
     - 2.397 to 2.624
     - 2.624
     - 0.495
     - +0.515, +0.098
   * - E, D with 0.03 ns clearance
     - 1859.76
     - 1.423 to 1.460
     - 2.410 to 2.592
     - 2.600
     - 0.464
     - +0.865, +0.095
   * - F, D on the frozen outline (kept)
     - 1844.64
     - 1.221 to 1.300
     - 2.196 to 2.419
     - 2.440
     - 0.501
     - +0.915, +0.086
   * - G, E on the frozen outline
     - 1844.64
     - 1.221 to 1.307
     - 2.185 to 2.462
     - 2.462
     - 0.526
     - +0.845, +0.091
   * - H, F balanced on the global routes
     - 1844.64
     - 1.308 to 1.377
     - 2.266 to 2.475
     - 2.516
     - 0.505
     - +0.704, +0.081

Not done: a clock ECO on the routed top driven by sign-off's parasitics, which could place each balancing buffer by the branch's real delay, and a trunk of the top's own that reaches the tile pins sooner, which would cut the insertion and with it the derates' share. The skew of F leaves 0.099 ns to the limit.
