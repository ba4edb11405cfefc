Release 1.6: the top's clock balance on one aim
================================================

Run 43 left release 1.6 short of one target: the skew over the ``clk`` domain without fill was 0.625 ns on sign-off's extraction of the top, against the specification's 0.6 ns. This run finds the cause in the top's balance on the global routes, changes that balance, lays the top out again in the same outline and pins, and signs release 1.6 off again in both grades. The tile, its layout and its sign-off runs are those of run 43.

The cause
---------

The balance on the global routes (``after_global_route`` of release 1.5's top settings) measures the clock arrival at the sinks of each of the top's own leaf drivers, and gives a leaf that is more than 0.15 ns early a ``sg13g2_buf_2`` in front of its clock input, unless the buffer's expected 0.10 ns would take it past the latest sink. Each of its three rounds measured the latest sink again and took it as the aim. In run 43 its first round measured the latest sink at 2.811 ns and added 755 buffers. One of them went in front of the clock gate ``u_kernel_pipe.u_halo_head.g_stage[8].u_valid.u_gate``, whose leaf buffer ``clkbuf_leaf_108_clk`` stands about 530 um away (Manhattan) at the north end of the kernel pipe: its two registers moved from 2.607 to 2.979 ns, 0.37 ns for a buffer expected to add 0.10 ns. The second and third rounds then aimed at 2.979 ns and added 1,148 and 769 buffers, which moved the top's own registers to 2.898 to 3.075 ns on sign-off's extraction. The tiles' pins are balanced at the tree stage and not on the global routes, so the tiles' registers stayed at 2.76 to 2.91 ns, and the skew, from the latest late arrival at the top to the earliest early arrival in a tile, came to 0.625 ns.

The change
----------

``flow/r1.6/route_balance.tcl`` keeps the latest sink of the first round as the aim of every round. A leaf that a buffer of this balance took more than 0.02 ns past the aim loses that buffer again and takes no other, and a last round only measures and takes such buffers out. The rest is release 1.5's: the window of 0.15 ns, the buffer and its expected step, three rounds that add buffers, hold repair after the balance. The tile's pins keep the balance of the tree stage. ``make top-1.6`` lays the top out again from synthesis (101 s at 8 threads); nothing else in the top's settings changed, and its placement up to the tree stage (``7_detail_place.def``) and its scan chains are byte for byte run 43's.

In the new layout the first round added the same 755 buffers, the second round took the buffer in front of the same clock gate out again and added 30, and the third round added none. Without its buffer that gate's registers measured 2.847 ns, not the 2.607 ns of the first round: most of the 0.37 ns stayed after the buffer was gone, on a leaf net whose global route was made again. Its cause inside the router was not followed further. 784 buffers stay where run 43 had 2,672.

.. list-table:: The top's clock, slow corner, without fill (own clock check: the top on sign-off's extraction, the tile on the layout tool's)
   :header-rows: 1

   * - figure
     - run 43
     - this run
   * - the tiles' clock pins
     - 1.470 to 1.532 ns
     - 1.454 to 1.525 ns
   * - the tiles' registers after their pins
     - 1.292 to 1.379 ns
     - 1.292 to 1.379 ns
   * - the top's own registers
     - 2.898 to 3.075 ns
     - 2.719 to 2.981 ns
   * - insertion, skew
     - 3.075, 0.625 ns
     - 2.981, 0.554 ns
   * - buffers of the balance on the global routes
     - 2,672
     - 784
   * - hold cells at the top, share of cell area
     - 2,801, 4.76%
     - 1,929, 3.85%

The skew is within the specification's 0.6 ns with 46 ps to spare. At the layout tool's estimate the top's latest sink is still the kernel pipe's clock gate above, on its leaf net of about 530 um, so a tree whose clusters keep each clock gate near its leaf buffer would gain more.

The runs
--------

The layout was judged first on sign-off's timing group at both periods and on the own checks in the working build. The top's sign-off was then run whole with ``--record`` in both grades (``runs/signoff.csv``), each SIGNOFF PASS with 31 checks, and ``signoff/pending`` is removed.

In a clean clone of commit 4b64ad7 with an empty build, the layouts of releases 1.0 to 1.6, the bench's checks and the comparisons of both releases were built in 38 minutes at 4 threads, and every DEF and GDS of releases 1.5 and 1.6 came out byte for byte as in the working build. ``make signoff`` then ran in the same clone at commit 7d20c45, whose changes since 4b64ad7 are the record and the removal of ``signoff/pending``, and passed whole in 44 minutes:

::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_tile.150: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS vpa_top.150: 32 passed; not applicable: rebuilt, faults

each with the release bars (``--release``) and the record check against ``runs/signoff.csv``. The top's runs hold the frozen check against release 1.5's routed top (ports, pins, pin order, outline, TopVia2, TopMetal2), the goals on the period in the grade and on the power at 133 MHz, and the levels check on the tile's run of the same grade. The own checks then passed, 14 of 14 at 7.5 ns and 4 of 4 in the grade's folder::

    clock u_tile_0: pin at 1.525 ns, 1332 sinks, internal latency 1.293 to 1.379 ns, spread 0.087 ns
    clock u_tile_3: pin at 1.454 ns, 1332 sinks, internal latency 1.292 to 1.379 ns, spread 0.087 ns
    clock vpa_top own sinks: 6409, late arrival 2.719 to 2.981 ns
    clock pass  insertion 2.981 ns, limit 4.6 ns
    clock pass  skew 0.554 ns, limit 0.6 ns

and the power figures of both grades, the tree power and the grid in scan shift followed in the same run. ``make fill-margin fill-margin-150`` and ``make handoff`` then passed in the same build: every hand-off view read back, the standalone constraints of both grades and modes equal to the project's, and each model within 5% or 5 ps of its own layout's timing at every corner in both grades. On the working build, whose layouts equal the clean clone's, the kit's extra DRC rules passed on the whole filled top with no marker (``make drc-extra-rules``, 1,413 s), the kit's density deck marks only TM2.c on the top, the global minimum of the layer left to the SoC, with no window marker (465 s at 3 threads), and a copy of the kit's antenna deck made stricter at run time, so that only a diode of over 0.16 um2 on a net protects it, found no marker on the top's GDS (12 minutes on one core). The tile's extra rules and density deck were not run again, since its layout is run 43's.

Release 1.5 against release 1.6
-------------------------------

.. list-table:: Release 1.5 at 7.5 ns (run 40) against release 1.6 at 7.5 and 6.666 ns
   :header-rows: 1

   * - figure
     - release 1.5, 7.5 ns
     - release 1.6, 7.5 ns
     - release 1.6, 6.666 ns
   * - sign-off setup and hold: tile
     - +0.560, +0.097 ns
     - +0.731, +0.098 ns
     - +0.289, +0.098 ns
   * - sign-off setup and hold: top
     - +0.733, +0.087 ns
     - +1.248, +0.072 ns
     - +0.414, +0.072 ns
   * - with the fill grounded, setup: tile, top, flat
     - +0.465, +0.500, +0.500 ns
     - +0.702, +1.220, +1.136 ns
     - +0.219, +0.386, +0.302 ns
   * - with the fill grounded, hold: tile, top and flat
     - +0.091, +0.092 ns
     - +0.096, +0.084 ns
     - +0.096, +0.084 ns
   * - setup at 10% more wire capacitance: tile, top, flat
     - +0.323, +0.081, +0.081 ns
     - +0.568, +1.125, +0.952 ns
     - +0.084, +0.291, +0.118 ns
   * - lasts to: tile, top, flat
     - about 32%, 12.0%, 12.0%
     - about 52%, about 65%, about 63%
     - 15.8%, about 24%, 16.6%
   * - insertion, slow, own clock check without fill, and with the fill grounded (hand-off, late)
     - 3.180, 3.286 ns
     - 2.981, 3.032 ns
     - the same
   * - skew over the ``clk`` domain, slow, without fill and with the fill grounded
     - 0.535, 0.570 ns
     - 0.554, 0.577 ns
     - the same
   * - hold cells, share of cell area: tile, top
     - 0.36%, 4.43%
     - 0.36%, 3.85%
     - the same
   * - power on the window, typical corner, without fill: block
     - 59.729 mW
     - 59.785 mW
     - 67.178 mW
   * - tile, six tiles, the top's own
     - 5.447, 32.685, 27.045 mW
     - 5.411, 32.464, 27.320 mW
     - 6.092, 36.549, 30.629 mW
   * - block: clock trees and gates, registers, SRAMs, the rest
     - 14.261, 23.698, 7.981, 13.789 mW
     - 14.372, 24.147, 7.963, 13.303 mW
     - 16.151, 27.119, 8.925, 14.983 mW
   * - idle, block
     - 10.088 mW
     - 9.590 mW
     - 10.773 mW
   * - scan shift, estimate: block (tile, the top's own)
     - 106.7 mW (13.3, 27.1)
     - 111.4 mW (14.1, 26.7)
     - the same
   * - clock tree cells with the clock gates: tile, top
     - 474, 2,384
     - 457, 2,828
     - the same
   * - cells routed, fill and antenna diodes apart: tile, the top's own, block
     - 15,069, 32,758, 123,172
     - 15,395, 29,077, 121,447
     - the same
   * - cells at synthesis: tile, the top's own
     - 12,655, 15,881
     - 13,028, 15,927
     - the same
   * - utilization: tile, the top's own area
     - 59.0%, 53.4%
     - 60.5%, 52.5%
     - the same
   * - static IR drop on ``VDD``, sign-off, on the window: tile, top
     - 0.026%, 0.147%
     - 0.014%, 0.166%
     - 0.016%, 0.186%
   * - grid's worst current-density ratio on the window: tile, top
     - 0.079, 0.120
     - 0.042, 0.127
     - not run
   * - in scan shift, estimated: ``VDD`` and ``VSS`` drop, worst current-density ratio: tile, top
     - not run
     - tile 0.114% and 0.192%, ratio 0.074, top 0.116% and 0.073%, ratio 0.022
     - the same
   * - density with fill, Metal1 to Metal5, global: tile
     - 36.74, 36.51, 35.54, 38.11, 39.48%
     - 36.90, 35.44, 35.39, 39.62, 39.74%
     - the same
   * - density with fill, Metal1 to Metal5 and TopMetal1, global: top with tiles
     - 38.85, 42.27, 43.17, 38.99, 37.86, 44.05%
     - 39.00, 42.19, 43.26, 39.84, 37.55, 44.52%
     - the same
   * - mutants caught, all and control: tile, top
     - 29 and 18, 27 and 20
     - 29 and 18, 27 and 19
     - the same

The cells are counted in the final DEF files, and the clock tree cells as ``scripts/power_split.py`` sorts them. Sign-off's IR drop at 133 MHz is from the runs at 7.5 ns, at 150 MHz from the runs at 6.666 ns, each on its own workload. The tile's figures are run 43's, from the same tile.

Against run 43, the top has 1,888 fewer clock buffers from the balance and 872 fewer hold cells, and its own cells take 652,484 um2 where they took 676,720 um2. The block takes 59.785 mW at 133 MHz, 1.52 mW less than in run 43 and 2.8% under the release's goal of 61.52 mW, and 0.1% over release 1.5's: the top's clock tree and gates take 7.58 mW where they took 9.07 mW. At 150 MHz it takes 67.178 mW (68.885 mW in run 43), and idle 9.590 and 10.773 mW (10.400 and 11.683 mW). The top's setup in sign-off gained 0.036 ns in both grades, and its hold fell from +0.082 to +0.072 ns, now from weight bank 1's address register to its SRAM's address pin at the fast corner (in run 43 from bank 4's read data register to its band register). In the 150 MHz grade with the fill grounded the top's worst setup path is now bank 5's SRAM read into its read data register (+0.386 ns), where it was ``pix_valid`` into the pixel input (+0.257 ns). The tile's margins are unchanged, and the flat margin at 10% more wire capacitance in the grade stays +0.118 ns, on a tile's product register.

Not run or open
---------------

The skew without fill keeps 46 ps to the specification's 0.6 ns, and 23 ps with the fill grounded (0.577 ns). At the layout tool's estimate the top's latest sink is the kernel pipe's clock gate on a leaf net of about 530 um, and why its delay rose once its global route was made again was not followed. The margins at 10% more wire capacitance in the 150 MHz grade stay thin in the tile and flat (+0.084 and +0.118 ns). The tile's utilization is 60.5%. The scan shift figures are estimates. The tile's extra DRC rules and density deck are run 43's, on the same tile.
