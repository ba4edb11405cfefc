Top outline at 52%
==================

Run 14 signed the top off at 56.1% of its own area, against the specification's 52%. The floorplan sized the die from the cells at synthesis with 10% growth, but scan, the clock tree, buffering and repair added 31.6% (481,299 um2 at synthesis, 633,360 um2 routed). With the growth at 0.32 the floorplan gives 2747.04 x 1844.64 um (1.49:1) in place of 2747.04 x 1769.04 um (1.55:1); the width stays that of the tile row and its strips, and the height goes to the upper band, now 350.5 um in place of 274.9 um. The tile is unchanged.

First layout: setup repaired with the old margin
-------------------------------------------------

The top alone was laid out again on the new outline, with the tile of run 14, and signed off whole in a scratch checkout. Every check that judges the top passed; ``lvs`` (inside the tile) and ``levels`` failed only because that checkout held no sign-off run of the tile. The top's setup slack fell from +0.766 to +0.111 ns::

    setup/func/slow_1p08V_125C pass 0.11145 ns (at least 0),
      u_load_engine.u_request.q[13]$_DFF_PP0_/Q to u_bank_4.din[13]$_DFF_P_/D

The path is the load engine's data to the din register of bank 4, 6.2 ns of data delay in a chain of ten single-strength buffers (``rebuffer*``, ``sg13g2_buf_1``) on wires of 60 to 90 fF each, at 0.35 to 0.62 ns a stage. The flow had read it at +0.854 ns on the global routes and +0.481 ns on its own extraction after detailed routing: 0.74 ns better than sign-off. The settings already repair setup on the global routes with 0.6 ns in hand, for the same kind of wire (a miss at 0.3 ns). On the taller outline the load data runs farther to the banks and weight banks, so the margin went to 0.9 ns.

Second layout: setup margin 0.9 ns
----------------------------------

::

    flow, global routes       slack: slow 1.113 0.208   fast 2.447 0.101
    flow, final extraction    slack: slow 1.109 0.205   fast 2.446 0.082
    sign-off, --only slack,electrical
    PASS  electrical   19 of 19 items passed, 41 s
    PASS  slack        45 of 45 items passed, 41 s
    setup/func/slow_1p08V_125C 0.91655 ns, u_load_engine.u_request.q[17]$_DFF_PP0_/Q to u_weight_1.din[17]$_DFF_P_/D
    hold/func/fast_1p32V_m40C 0.09796 ns, u_halo_feeder.g_column[4].u_south_hold.q[14]$_DFF_PP0_/Q to u_halo_feeder.g_column[4].u_ext.q[15]$_DFF_PP0_/SCD

The global route ended 288 tracks over the adjusted capacity on 284 gcell edges, all with free tracks (443 before), and detailed routing with no violation.

The top's whole sign-off run on this layout, in a clean checkout of b1db8b2, then failed one check::

    FAIL  antenna      0 of 1 items passed, 30 s
            fail nets: 1 nets break an antenna rule: net3940 on Metal3 at u_tile_0/w_x_in[43] (ratio 247.45, at most 200.00)
    SIGNOFF FAIL vpa_top (not signed off): 29 passed; failed: antenna

Third layout: the side inputs' diodes held in the strips
--------------------------------------------------------

net3940 runs from a repair buffer in the tile band west along Metal3 to the west strip, down 670 um of Metal2, and east on Metal3 to tile 0's pin. Its diode, ``tile_diode_314``, was meant to sit 2 um west of the pin, but stood at (178.6, 899.6) um, in the tile band beside the driver, and joined the net only through Metal5, so during the Metal3 etch the pin and about 250 um of Metal3 had no diode. The flow's own check passed it, since the tile's view gives the pin's gate area from Metal4 up. Of the tiles' side inputs, every diode was so displaced: the detailed placer takes the strips' density blockage as a hard one, and moved 222 diodes out of the strips, up to 900 um. The earlier layouts passed by chance.

The diodes of the side inputs now take a free site in the strip row of their pin and are held there (FIRM); the strips' density blockages, which served only the global placement, are removed first, since the placement check fails a held cell under one. With that (f3b395f)::

    flow, final extraction    slack: slow 1.112 0.200   fast 2.449 0.079
    sign-off, --only antenna,slack,electrical,placement
    PASS  placement    3 of 3 items passed, 8 s
    PASS  antenna      1 of 1 items passed, 20 s
    PASS  electrical   19 of 19 items passed, 37 s
    PASS  slack        45 of 45 items passed, 37 s
    figures: setup_slack_ns=1.0274 hold_slack_ns=0.094757

The own checks on this layout, with these sign-off parasitics for the top and the flow's extraction for the tile (the scratch checkout held no sign-off run of the tile): flat setup +0.335 ns and hold +0.077 ns, insertion 2.568 ns and skew 0.529 ns, hold buffers 4.10% of the top's cell area, and 51.7% of the top's own area used. The whole runs of both levels on this commit, from a clean checkout and with sign-off parasitics at both levels, are run 16; there the clock figures are 2.630 ns and 0.591 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - this run, third layout
   * - die, aspect
     - 2747.04 x 1769.04 um, 1.55:1
     - 2747.04 x 1844.64 um, 1.49:1
   * - own area used
     - 56.1%
     - 51.7%
   * - setup, hold at sign-off
     - +0.766 ns, +0.090 ns
     - +1.027 ns, +0.095 ns
   * - flat setup, hold (run 16, sign-off parasitics at both levels)
     - +0.168 ns, +0.069 ns
     - +0.168 ns, +0.077 ns
   * - insertion, skew (run 16)
     - 2.485 ns, 0.579 ns
     - 2.630 ns, 0.591 ns
   * - hold buffers, top
     - 4.83%
     - 4.10%
