Hand-off views of both levels, read back
========================================

``make handoff`` used to copy the views. It now builds both levels, runs sign-off's parasitics check on each for its three extraction corners, writes every view into ``build/handoff/``, and reads the views back: the SDC against the project's constraints, the LEF against the specification's pin edges and layers, and the top's timing models against its flat timing. ``make handoff-fails`` runs within it and shows each check failing on the inputs in ``tests/cases/handoff_bad``. The integration notes (Kinghorn-VPA integration) are written from this run.

It ran in a fresh clone of commit 9c5e410 with an empty ``build/``, four threads, in 4 minutes, and exited 0. The top was rebuilt from synthesis on the seven-word result output of commit 9fa9619, the tile as in run 16. Every view came out byte for byte as in the working build but sign-off's SPEF files, whose ``*DATE`` line differs. The tables below quote the reports that ``make handoff`` writes in ``build/handoff/reports/``.

::

    summary.txt
    lef_vpa_tile.txt: pass  vpa_tile LEF: 0 failures
    sdc_vpa_tile_func.txt: pass  80 figures equal; worst by clock: setup slow +0.1678 ns, setup fast +1.6957 ns, hold slow +0.2551 ns, hold fast +0.0568 ns
    sdc_vpa_tile_shift.txt: pass  80 figures equal; worst by clock: setup slow +28.8902 ns, setup fast +29.4183 ns, hold slow +0.2551 ns, hold fast +0.0568 ns
    lef_vpa_top.txt: pass  vpa_top LEF: 0 failures
    sdc_vpa_top_func.txt: pass  124 figures equal; worst by clock: setup slow +0.8421 ns, setup fast +2.4831 ns, hold slow +0.2601 ns, hold fast +0.0640 ns
    sdc_vpa_top_shift.txt: pass  116 figures equal; worst by clock: setup slow +1.7113 ns, setup fast +4.6915 ns, hold slow +0.2601 ns, hold fast +0.0640 ns
    liberty_vpa_top_slow.txt: pass  20 figures compared, 6 of them outside 5% of the flat timing
    liberty_vpa_top_fast.txt: pass  20 figures compared, 12 of them outside 5% of the flat timing

Views
-----

The flow has one extraction corner, the kit's rules at nominal RC in the final stage, and writes the Liberty views from it at every corner. Sign-off has three, one extraction scaled by the header's capacitance unit: 1.12 at the slow corner (maximum RC), 1.0 at the typical and 0.88 at the fast (minimum RC), with the same resistances. The hand-off carries all four.

::

    files.txt
    vpa_tile.gds                     17467690  c9183a1562de7552
    vpa_tile.lef                       290775  64fd056ca0bff6a5
    vpa_tile.v                        2289925  cdd97e468e4f0974
    vpa_tile_flow.spef               21797320  6b3c209265cd4f38
    vpa_tile_slow.lib                 2023237  1449c3c6773fd153
    vpa_tile_slow.spef               14929938  552505d091bf3bc3
    vpa_tile_typ.lib                  2040360  61d0385d6f590c92
    vpa_tile_typ.spef                14929935  09db8f3ab42eaf92
    vpa_tile_fast.lib                 2066007  785c3e9e760f099c
    vpa_tile_fast.spef               14929938  d5f1becd59497a5a
    vpa_tile.func.sdc                  303449  c5e7ae25f337befd
    vpa_tile.shift.sdc                 303454  f4081ed2ccff271b
    vpa_top.gds                      66112596  58d67eeec8e7fe95
    vpa_top.lef                        180556  ea58372dd27e59bd
    vpa_top.v                         7764280  9e64a6ad1fbb3e33
    vpa_top_flow.spef                62586139  c18436cf08dbcfb2
    vpa_top_slow.lib                   740402  9d65f05fb2341e1f
    vpa_top_slow.spef                40278350  a7495267c5a2c2cd
    vpa_top_typ.lib                    746824  b2ee63e9bdcbaeef
    vpa_top_typ.spef                 40278347  42d757d88c893a23
    vpa_top_fast.lib                   745909  2f255fd6d79784b9
    vpa_top_fast.spef                40278350  670b881ce1e80f69
    vpa_top.func.sdc                   133840  bb393bb2baa879c9
    vpa_top.shift.sdc                  133873  5a0791a0d61dba76

The top grew out of its frozen outline
--------------------------------------

The floorplan derives the top's height from the synthesized area, and the three extra words of the result output made it four rows taller. Sign-off's placement and goals checks on this layout::

    floorplan: die 2747.04 x 1859.76 um, core 2727.84 x 1844.64 um, aspect 1.48
    PASS  placement    3 of 3 items passed, 11 s
    FAIL  goals        0 of 2 items passed, 0 s
            fail die_area_um2: 5.1088e+06 (at most 5.0674e+06)

(The goal's other item, the convolution cycles, failed only because that run measured no bench.) A whole sign-off run of the top will fail ``goals`` until the floorplan holds the frozen 2747.04 x 1844.64 um or the bound is revised. The hand-off views are of the taller top.

SDC read-back
-------------

Each SDC is written by the timer's ``write_sdc`` in a session on the routed netlist with the three corners and sign-off's parasitics, after the project's constraints are read with the tree built. The port budgets come out as ``-reference_pin`` on the register clock pin nearest the mean arrival. A second session reads the written file in place of the project's. Both report the worst setup and hold slack per clock, per path group, at the three worst endpoints of each group and at the three worst port paths each way, at the slow and fast corners, and ``scripts/compare_slack.py`` fails on any difference at 0.1 ps. Every figure of both levels and modes was equal. The top's functional mode, by clock and group (``sdc_vpa_top_func.txt``)::

    corner check kind         project  hand-off  name
    slow   setup clock         0.8421    0.8421  clk
    slow   setup clock         3.1087    3.1087  pclk
    slow   setup group         1.6315    1.6315  asynchronous
    slow   setup group         0.8421    0.8421  clk
    slow   setup group         1.7114    1.7114  path delay
    slow   setup group         8.9910    8.9910  pclk
    slow   hold  clock         0.2601    0.2601  clk
    slow   hold  clock         0.3898    0.3898  pclk
    slow   hold  group         0.8797    0.8797  asynchronous
    fast   setup clock         2.4831    2.4831  clk
    fast   setup clock         4.8513    4.8513  pclk
    fast   hold  clock         0.0640    0.0640  clk
    fast   hold  clock         0.1233    0.1233  pclk
    fast   hold  group         0.2629    0.2629  asynchronous
    slow   setup from_input    0.9378    0.9378  pix_data[50] to u_pixel_input.u_head.q[50]$_DFF_PP0_/D
    slow   setup from_input    4.1087    4.1087  rst_n to u_reset.u_sync.stage1$_DFF_P_/D

A small SDC that leaves out the derates and most budgets (``tests/cases/handoff_bad/vpa_tile.func.sdc``) fails the read-back with ``FAIL  89 of 97 figures differ``, and one that sources the project's file fails the standalone check on its ``source`` line.

The session reads the parasitics before the constraints, so that the mean arrival is measured on them, and again after, because the timer keeps each net's reduced model from before a ``set_load``. Sign-off reads the same layout 0.11 ns better on setup and 0.02 ns on hold (``--only slack``: setup +0.952 ns slow, hold +0.085 ns fast, 45 of 45 items passed). The same gap of the project's timer to sign-off stands for the tile (+0.168 ns here, +0.375 ns at sign-off on the same SPEF), and its cause is not known.

LEF read-back
-------------

``scripts/check_lef.py`` reads the LEF and the netlist's ports. It takes the specification's regions from the placed tiles and SRAMs of the routed DEF: ``clk`` in the tile band between the tile row and the lower SRAMs, the pixel stream west and the result stream east of the tile row on the south edge, and the op stream and APB port on the north half of the west edge. The written LEF met every rule, so ``flow/views.tcl`` is unchanged (``lef_vpa_top.txt``)::

    vpa_top: 2747.04 x 1859.76 um, 287 pins, 6 obstruction rectangles
    pass  285 netlist ports, 285 signal pins
    pass  every signal pin touches the outline
    pass  signal pins only on Metal2 Metal3 Metal4 Metal5
    pass  1 pins of 'clk' on the west edge between 895.86 and 1126.44 um
    pass  66 pins of 'pix_*' on the south edge between 0.00 and 79.20 um
    pass  66 pins of 'res_*' on the south edge between 2697.60 and 2747.04 um
    pass  117 pins of 'op_* apb_* pclk presetn' on the west edge between 929.88 and 1859.76 um
    pass  power pins VDD: 170 rectangles on TopMetal1, allowed TopMetal1
    pass  ground pins VSS: 171 rectangles on TopMetal1, allowed TopMetal1
    pass  obstruction on Metal1 covers 100.00% of the outline
    pass  obstruction on Metal2 covers 100.00% of the outline
    pass  obstruction on Metal3 covers 100.00% of the outline
    pass  obstruction on Metal4 covers 100.00% of the outline
    pass  obstruction on Metal5 covers 100.00% of the outline
    pass  obstruction on TopMetal1 covers 100.00% of the outline
    pass  TopMetal2 free: obstruction 0.00% of the outline, 0 pins
    pass  vpa_top LEF: 0 failures

The tile's LEF passed the same kind of rules: west, east and north pins, the op pins within the middle fifth of the height on both sides, supplies on Metal5, Metal1 to Metal5 obstructed and both top metals free. The bad LEF in ``tests/cases/handoff_bad`` (100 x 60 um, five pins) fails as it should::

    FAIL  5 netlist ports, 4 signal pins (scan_en)
    FAIL  every signal pin touches the outline (res_valid)
    FAIL  signal pins only on Metal2 Metal3 Metal4 Metal5 (res_ready on TopMetal2)
    FAIL  1 pins of 'clk' on the west edge between 40.00 and 60.00 um (clk)
    FAIL  3 pins of 'pix_* res_*' on the south edge between 0.00 and 100.00 um (pix_data[0], res_valid)
    FAIL  power pins VDD: 1 rectangles on Metal5, allowed TopMetal1
    FAIL  ground pins none: 0 rectangles on no layer, allowed TopMetal1
    FAIL  obstruction on TopMetal1 covers 50.00% of the outline
    FAIL  TopMetal2 free: obstruction 0.00% of the outline, 1 pins (res_ready)
    FAIL  vpa_top LEF: 9 failures

Liberty against flat timing
---------------------------

``scripts/handoff_liberty.tcl`` times the top three ways at a corner with the same clocks, the ``sg13g2_buf_4`` driver, the 20 fF load and 5% derates, and each port group from zero at its clock pin: the model in a one-instance wrapper, the flat top and tiles on sign-off's parasitics, and the flat top and tiles on the flow's extraction. Setup and hold are what an input needs before and after the clock pin, the output figures are clock to output, and insertion runs from the clock pin to every register and SRAM, tiles included, without derates.

A first comparison without derates on the model put every output 5% under the flat timing. The models' delay arcs and clock tree paths are written without derates, while their checks include them, so the derates are set on the model as the SoC sets them on its cells. The models carry the clock insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` and ``pclk``. The integration notes also give the flat figures with derates for balancing.

::

    liberty_vpa_top_slow.txt
    group  figure              model     flat     diff             flow model-flow  within 5%
    op_    input_setup        -0.008   -0.056   +0.048  86.0%    -0.010     +0.002  no, extraction corner
    op_    input_hold          1.710    1.786   -0.076   4.3%     1.707     +0.003  yes
    op_    output_late         3.478    3.612   -0.133   3.7%     3.475     +0.003  yes
    op_    output_early        3.023    3.142   -0.119   3.8%     3.021     +0.002  yes
    pix_   input_setup         0.512    0.459   +0.053  11.5%     0.455     +0.057  no, not the extraction corner alone
    pix_   input_hold          1.567    1.632   -0.065   4.0%     1.603     -0.036  yes
    pix_   output_late         4.525    4.767   -0.242   5.1%     4.521     +0.005  no, extraction corner
    pix_   output_early        3.923    4.138   -0.215   5.2%     3.922     +0.001  no, extraction corner
    res_   input_setup         0.575    0.572   +0.003   0.5%     0.544     +0.031  yes
    res_   input_hold          1.256    1.332   -0.077   5.7%     1.285     -0.029  no, extraction corner
    res_   output_late         4.226    4.445   -0.219   4.9%     4.225     +0.001  yes
    res_   output_early        3.063    3.181   -0.118   3.7%     3.062     +0.001  yes
    apb_   input_setup         1.193    1.234   -0.040   3.3%     1.194     -0.001  yes
    apb_   input_hold          0.038    0.036   +0.002   5.8%     0.034     +0.004  no, extraction corner
    apb_   output_late         1.315    1.318   -0.004   0.3%     1.309     +0.005  yes
    apb_   output_early        0.970    0.971   -0.001   0.1%     0.967     +0.003  yes
    clk    insertion_early     2.154    2.238   -0.084   3.7%     2.152     +0.002  yes
    clk    insertion_late      2.460    2.571   -0.112   4.3%     2.451     +0.009  yes
    pclk   insertion_early     0.465    0.466   -0.001   0.2%     0.461     +0.004  yes
    pclk   insertion_late      0.543    0.544   -0.001   0.2%     0.538     +0.004  yes
    pass  20 figures compared, 6 of them outside 5% of the flat timing
    clk insertion with 5% derates, flat timing: early 2.126 ns, late 2.700 ns, mean 2.421 ns, 13867 sinks
    pclk insertion with 5% derates, flat timing: early 0.443 ns, late 0.571 ns, mean 0.514 ns, 88 sinks

    liberty_vpa_top_fast.txt
    group  figure              model     flat     diff             flow model-flow  within 5%
    op_    input_setup        -0.121   -0.096   -0.026  27.0%    -0.122     +0.001  no, extraction corner
    op_    input_hold          0.865    0.819   +0.046   5.7%     0.864     +0.001  no, extraction corner
    op_    output_late         1.609    1.531   +0.078   5.1%     1.607     +0.002  no, extraction corner
    op_    output_early        1.391    1.324   +0.067   5.1%     1.390     +0.001  no, extraction corner
    pix_   input_setup         0.211    0.191   +0.020  10.4%     0.176     +0.035  no, not the extraction corner alone
    pix_   input_hold          0.726    0.717   +0.009   1.2%     0.750     -0.024  yes
    pix_   output_late         2.068    1.934   +0.134   6.9%     2.065     +0.003  no, extraction corner
    pix_   output_early        1.784    1.668   +0.116   6.9%     1.783     +0.001  no, extraction corner
    res_   input_setup         0.209    0.187   +0.022  11.9%     0.182     +0.027  no, not the extraction corner alone
    res_   input_hold          0.705    0.672   +0.032   4.8%     0.729     -0.024  yes
    res_   output_late         1.944    1.848   +0.097   5.2%     1.944     +0.001  no, extraction corner
    res_   output_early        1.414    1.345   +0.069   5.1%     1.413     +0.000  no, extraction corner
    apb_   input_setup         0.484    0.466   +0.018   3.9%     0.484     -0.001  yes
    apb_   input_hold          0.028    0.025   +0.003  14.3%     0.025     +0.003  no, extraction corner
    apb_   output_late         0.553    0.538   +0.015   2.8%     0.550     +0.003  yes
    apb_   output_early        0.409    0.401   +0.009   2.1%     0.407     +0.002  yes
    clk    insertion_early     0.976    0.930   +0.046   4.9%     0.975     +0.001  yes
    clk    insertion_late      1.183    1.123   +0.060   5.3%     1.181     +0.002  no, extraction corner
    pclk   insertion_early     0.197    0.191   +0.006   3.1%     0.194     +0.003  yes
    pclk   insertion_late      0.234    0.225   +0.009   4.2%     0.231     +0.003  yes
    pass  20 figures compared, 12 of them outside 5% of the flat timing
    clk insertion with 5% derates, flat timing: early 0.884 ns, late 1.179 ns, mean 1.041 ns, 13867 sinks
    pclk insertion with 5% derates, flat timing: early 0.181 ns, late 0.236 ns, mean 0.215 ns, 88 sinks

Two causes account for every figure outside 5%. The models are written from the flow's nominal extraction, and with it the flat timing agrees with them within 10 ps on every output and clock tree path. Sign-off's maximum RC at the slow corner and minimum RC at the fast move the block by up to 5.7% and 6.9%, and the ratios of the op stream's setup and the APB hold are large only because the figures lie near zero (48 ps and 3 ps). At ``pix_*`` and ``res_ready`` the model lumps 231 fF and 194 fF of pin capacitance on the driver, which in the flat timing sees the strip's wire through its resistance. The driver then reads about 60 ps slower, so these inputs' setup reads up to 57 ps higher and their hold up to 36 ps lower than on the model's own extraction. Writing the slow and fast views from parasitics at sign-off's RC corners would remove the first cause. It would change the tile's views and rebuild the top, so it was not done here.

The comparison fails only on a missing figure or an unreadable report (``tests/cases/handoff_bad/liberty_model.txt`` lacks the APB group: ``FAIL  2 of 4 figures missing``). It judges no tolerance, and the causes above were read from the table.

Other checks on this layout
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - this run
   * - top outline, own area used
     - 2747.04 x 1844.64 um, 51.7%
     - 2747.04 x 1859.76 um, 52.3%
   * - top at sign-off: setup slow, hold fast
     - +1.027 ns, +0.095 ns
     - +0.952 ns, +0.085 ns (``--only slack``)
   * - flat timing, own check: setup slow, hold fast
     - +0.168 ns, +0.077 ns
     - +0.168 ns, +0.064 ns
   * - insertion and skew over the domain, slow with OCV
     - 2.630 ns, 0.591 ns
     - 2.700 ns, 0.574 ns
   * - antenna at sign-off
     - pass
     - pass (``--only antenna``)
   * - scan shift through all 16 chains
     - pass
     - pass (2128, 2127, 2128 and 88 on the top, 623 in each tile)
   * - TopMetal2 and TopVia2 in both GDS and DEF
     - none
     - none

Not checked
-----------

- No whole sign-off run of the top on this layout. It would fail ``goals`` on the die area, and ``record`` would see the new figures. Power and drop were not measured by sign-off. The layout tool's own drop at its default activity is 0.435% and 0.142% on ``VDD`` for the tile and the top.
- The read-back holds the session type fixed: all three corners in one session. With one corner the register nearest the mean arrival can differ, and the tile's ``rst_n`` recovery slack then moves by 4 ps.
- The models were compared at the slow and fast corners only, and the tile's models not at all.
- The hand-off SDC names the slow library in its ``set_driving_cell``, and was read back only by the project's timer.
