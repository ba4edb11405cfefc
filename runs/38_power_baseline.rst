Power baseline of release 1.4 on a fixed window
===============================================

Sign-off's power came from the whole workload run, whose mix of operations changes whenever the bench grows: release 1.4's bench raised the tile's power from 5.34 to 5.47 mW with the tile unchanged (L2). Release 1.5's bench patch (``eco/r1.5/03_bench_power_window.patch``) prints two pairs of figures in the workload run. ``window_from_ns`` and ``window_to_ns`` bound the three 64-block strips that are convolved, drained and loaded in turn, from the cycle after their set-up is idle to the last word of the third DRAIN (67,518 to 91,568 ns, about 3,200 cycles). ``idle_from_ns`` and ``idle_to_ns`` bound 1,000 cycles at the end of the run with the clock running and no operation or stream transfer. Sign-off's ``[power]`` reads the window by these names, so a later change of the bench outside the window leaves the figure as it is.

The baseline is sign-off's power check on release 1.4's own layouts with release 1.4's sources and the window patch alone (``make release-source RELEASE=r1.4-window``), in configurations of their own (``signoff/r1.4/vpa_tile.window.toml``, ``vpa_top.window.toml`` and the idle pair), each with its own ``--out``. A run of the power check alone does not stand as the tile's whole run, so the top's window and idle configurations state the tile's figure from its own window run as ``macro_mw.vpa_tile``. The first top run without it counted the tiles at 0 mW::

    note: activity is counted from 67518.2 to 91567.5 ns of the run's 204364
    note: the power of vpa_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=30.484

``scripts/power_split.py`` sorts the instances of sign-off's power report into clock tree (buffers and inverters that drive a clock net of the DEF, and clock gates), registers, SRAMs, tiles and the rest, and counts each tile at its own run's power. It fails when the parts do not add up to sign-off's figure within 1%.

.. list-table:: Release 1.4, typical corner, without fill, mW
   :header-rows: 1

   * - part
     - tile
     - six tiles
     - top
     - block
   * - clock tree and gates
     - 1.607
     - 9.644
     - 9.313
     - 18.957
   * - registers
     - 2.948
     - 17.689
     - 8.899
     - 26.587
   * - SRAMs
     - 0
     - 0
     - 7.975
     - 7.975
   * - rest
     - 1.528
     - 9.166
     - 4.298
     - 13.464
   * - total on the window
     - 6.083
     - 36.499
     - 30.484
     - 66.982
   * - total idle
     - 0.810
     - 4.862
     - 7.418
     - 12.279

The block takes 66.98 mW on the window, against 57.14 mW on release 1.4's whole workload, of which the window is the busiest part. The clock trees and gates take 28% of it and registers 40%. Idle, the trees take 9.82 of the block's 12.28 mW. Release 1.5's target is therefore at most 60.28 mW on the same window, 10% below 66.98 mW, and stands as a goal on ``power_mw`` in the top's configuration.

The top's tree holds 3,134 buffers (1,894 ``sg13g2_buf_4``, 747 ``sg13g2_buf_2`` for balance and the SRAM clocks, 422 ``sg13g2_buf_8``, 71 ``sg13g2_buf_16``) and 333 clock gates for 6,492 registers. The tile's holds 325 cells, inverters among them, and 63 gates for 1,344 registers. Both trees aimed at the libraries' clock slew of 0.1 ns. Activity comes from a run without cell delays, so glitches are left out, and fill is not extracted.

The top's DRC with the extra rules
----------------------------------

The top's configurations set ``[decks] extra_rules = false``, as a release of over 10,000 cells does, so the kit's extra rules had run only on the top's fill layers (run 27). Release 1.4's filled top was checked with them whole, before any change, in a configuration of its own (``signoff/r1.4/vpa_top.extra_rules.toml``, ``signoff run ... --only drc`` with its own ``--out``)::

    deck ran 862 KLayout rules; markers in .../top14_drc_extra/drc
    note black boxes, not checked inside: vpa_tile (passed in .../k5_tile/report.json)
    note black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

The drc check passed with no marker in 1,387 s (23 minutes), on one core. The tiles are checked inside in their own runs, which use the extra rules, as a release under 10,000 cells does. Release 1.5's run is ``make drc-extra-rules`` (run 40).
