Release 1.7: area, the skew's margin and the build's scope
=========================================================

Release 1.7 lays both levels out again for area in the same outlines and pins, the tile in release 1.2's outline and the top with release 1.6's pins, and signs both off at 7.5 ns and at the 150 MHz grade's 6.666 ns. Run 45 sorted release 1.6's cell area by class. This run records what was tried at each class's cause, judged at global route at 6.666 ns, what release 1.7 keeps, its layouts and sign-off, and the build's changes.

The tile
--------

Layout adds little that the library's rules and the flow's margins do not ask for (run 45), so four changes were judged at global route before one at the cause was found in the RTL. Figures are the cells' area at global route and the layout tool's worst setup estimate at 6.666 ns.

.. list-table:: The tile at global route, 6.666 ns
   :header-rows: 1

   * - layout
     - cell area
     - setup
   * - release 1.6 (run 44)
     - 218,775 um2 (60.5%)
     - +0.424 ns
   * - global placement keeps none of its electrical repair's buffers
     - 218,472 um2
     - +0.375 ns
   * - synthesis derate 1.10 in place of 1.20
     - 221,027 um2
     - +0.411 ns
   * - no setup margin on the global routes, in place of 0.3 ns
     - 217,193 um2
     - +0.314 ns
   * - input buffers taken out where their one load lies within 60 um (53 of 626)
     - 218,477 um2
     - +0.449 ns
   * - release 1.7's ALU and write-back (``eco/r1.7/03_unit_area.patch``)
     - 213,089 um2 (58.95%)
     - +0.497 ns
   * - the same with the operand selects and register file port B decoded a cycle ahead
     - 211,984 um2 (58.6%)
     - +0.498 ns

Run 45 points at the ALU and the write-back. The write-back shifts the 41-bit accumulator right by up to 63 places and tests the upper 25 bits of the result for saturation, and the ALU shifts a 16-bit operand left into 31 bits to test its saturation. In release 1.7 both test whether every bit that the shift moves through the sign equals the sign, from a prefix OR of the bits that differ from it, and the ALU adds and subtracts on one 17-bit adder. Each unit, synthesized alone, is proved equal to release 1.6's register by register, and the whole tile's synthesis netlist is proved equal to release 1.6's at every output in every cycle after a reset (``make changes-1.7``). The change saves 5,700 um2 at global route. Decoding the operand selects and port B's address a cycle ahead saved 1,200 um2 more and 0.13 ns on the product path at placement, but the equivalence checker left that tile undecided within its budget of 1,800 s (6,652 compare points), so release 1.7 does not take it.

The held fields' clock gate is clocked about 0.9 ns before its registers, and its enable comes from ``w_op_in`` through a single-strength input buffer on 106 fF. At 10% more wire capacitance in the grade that path kept +0.084 ns in release 1.6. Release 1.7's layout constraints keep 0.2 ns more setup on that gate, through a clock uncertainty on its clock pin, since the gate's own check is the library's.

The top
-------

The top's layouts were judged the same way. With release 1.6's tile, setup repair on the global routes towards 0.5 ns and 0.2 ns in place of 0.9 ns saved 5,700 and 7,400 um2 (646,748 and 645,045 um2, setup +0.256 and +0.328 ns at the estimate), while dropping release 1.6's price of setup in area (``repair_area_per_period``) cost 8,500 um2, and 7,800 um2 with global placement keeping none of its buffers as well. The SRAM read paths at about +0.44 ns are the top's worst and no repair moves them. Tie groups of up to 90 um across, in place of 40 um, took the tie cells from 823 to 645 (5,973 to 4,681 um2), but the tree builder then built a tree 0.5 ns later (latency 1.53 to 3.13 ns against 1.02 to 2.54 ns), with no other change, and the total stayed at 645,090 um2.

With release 1.7's tile as first laid out, whose models' clock tree path is 0.03 to 0.05 ns longer than release 1.6's tile's, the tiles' registers came out 0.1 to 0.5 ns before the top's own registers on the global routes. The balance on the global routes, which moved only the top's own leaves, then added 3,247 buffers (29,718 um2) towards a late aim, and the skew estimate (the latest arrival less 0.95/1.05 of the earliest) rose to 0.79 ns. Release 1.7's balance on the global routes (``flow/r1.7/route_balance.tcl``) takes the tiles' pins among its leaves: a tile whose registers lie more than 0.1 ns before the aim takes a ``sg13g2_buf_8`` in front of its pin, unless its 0.08 ns would take it past the aim.

.. list-table:: The top at global route with release 1.7's tile, 6.666 ns
   :header-rows: 1

   * - layout
     - cell area, utilization
     - skew estimate, insertion
     - balance buffers
     - setup, hold
   * - first layout: margin 0.3 ns, tie groups of 90 um, tiles in the balance
     - 645,188 um2, 52.19%
     - 0.431, 3.106 ns
     - 460
     - +0.308, +0.099 ns
   * - the same, each leaf buffer moved to the middle of its loads
     - 649,470 um2, 52.35%
     - 0.436, 3.152 ns
     - 927
     - +0.336, +0.100 ns
   * - the same, tie groups of 40 um
     - 647,258 um2, 52.26%
     - 0.418, 2.954 ns
     - 398
     - +0.311, +0.100 ns
   * - the same, hold kept to 0.05 ns at the registers and 0.1 ns at the SRAMs
     - 645,124 um2, 52.18%
     - 0.438, 3.171 ns
     - 496
     - +0.239, +0.052 ns

The first row is release 1.7's first layout, on the tile as first filled. The tile's fill then had to change (below), which changed its models and so the top's placement and tree: with the same settings the top came to 645,382 um2 with its tree 0.07 ns later, and with the fill grounded in the 150 MHz grade the op stream's inputs into ``u_op_input`` failed by 0.084 ns flat. Their registers sit early in the window, and the port budgets count from the mean arrival of every register, tiles included, which the balance had put after the top's own: it took the tiles' registers 1.15 ns after their pins, the tree stage's value, where flat timing gives 1.29 to 1.41 ns. A repair margin of 0.6 or 0.9 ns on the global routes did not move those paths (+0.078 and +0.067 ns at the estimate against +0.119 ns, with 700 and 11,300 um2 more cells). With the tiles taken at 1.33 ns in the balance on the global routes, the inputs pass by 0.010 ns with the fill grounded.

The tie groups of 90 um left four loads 65 to 78 um from their tie cell, which stands at the mean of its loads, past the tie check's 60 um. After the repair on the global routes, loads beyond 50 um move to a tie cell of their own at the middle of their bounding box (``reach_ties``, 23 loads to 19 tie cells), and the farthest load is then 49.0 um away.

The top's cells take 645,222 um2, 5,015 um2 over the 640,207 um2 that 52% allows. Against release 1.6 it has 7,000 um2 less of repair buffers and of rebuilt and upsized logic, 1,800 less of clock tree and balance and 1,200 less of tie cells, but 3,600 um2 more hold cells: the tree reaches the tiles' pins at 1.90 to 1.95 ns and the top's own registers at 3.17 to 3.33 ns, 0.35 to 0.45 ns later than release 1.6's, and on-chip variation on the longer clock paths asks more of hold at the SRAMs' data inputs and at registers.

The tile's fill
---------------

The tile's own density check found Metal3 at 34.93% of the die with its fill, against the kit's 35% minimum (35.39% in release 1.6), since the smaller layout draws less Metal3. The fill's rules leave no room: fill shapes must be 1 to 5 um wide (MFil.a1, MFil.a2), 0.42 um apart (M3Fil.b) and 0.42 um from drawn Metal3 (M3Fil.c). A distance of 0.38 um gave 35.70% but sign-off's DRC failed it on M3Fil.c (27,341 markers), so it was dropped. The fill now takes a second pass across the layer's direction in what its channels leave (``across`` in the fill settings, set for the tile's Metal3 in ``flow/r1.7/fill.toml``): 10,295 shapes and 35.08% of the die.

The skew's cause
----------------

The clock gate ``u_kernel_pipe.u_halo_head.g_stage[8].u_valid.u_gate`` of release 1.6 was hung by the tree builder on the leaf net of ``clkbuf_leaf_108_clk``, 527 um away across the bank 2 and 3 SRAM stack, beside bank 2's gates. Neither legalization nor any repair moved the gate or the buffer: both stand where the tree builder left them. The builder groups clock gates by the delay behind them rather than by place, and this gate drives one register, so it wanted a late clock, which that leaf carried. 27 of the top's leaf drivers had a load more than 200 um away, almost all of them clock gates, and with the builder's insertion delays turned off only 6 had. On the first global route the net took 1,267 um. The balance's first round put a buffer in front of the gate and its second round took it out again, and the net was then routed anew round the stack through the eastern gap, 2,506 um against 608 um between the pins: 0.17 ns more wire and a slower edge that added 0.08 ns inside the gate make up the 0.24 ns.

Moving each sink beyond reach to a net of its own gating domain within reach, and feeding the tiles' leaves from a later trunk net, brought release 1.6's top to a skew estimate of 0.400 ns from 0.532 ns with 74 buffers on the global routes. On release 1.7's placements the same procedures made the skew worse: sinks moved to nets up to 0.3 ns earlier and tiles fed from a later net set a late aim, and the balance took 1,851 to 2,437 buffers (skew estimates 0.66 to 1.02 ns). Release 1.7 keeps the tree builder's clustering, and the tiles in the balance on the global routes bring the top's own sinks and the tiles' registers into 0.150 ns at the estimate. At release 1.7's global route 17 of the top's leaf drivers still have a load more than 200 um away and 8 more than 300 um (release 1.6: 23 and 9 by the same count), the farthest the result output's reserved gate at 404 um.

The build
---------

A clean ``make signoff`` read the file lists of release sources that it had not yet made while make parsed the Makefile, and printed a Python traceback for each. The lists are now read through one reader that gives an empty list, silently, while the file does not exist, and ``make bench-150`` reads them as its runs start. ``make signoff`` built releases 1.0 to 1.5 before release 1.6. It now builds the current release and of the earlier ones only what its checks read: release 1.2's filled tile and release 1.6's filled top for the frozen tables, release 1.6's tile for the comparison and the utilization case, and the tops of releases 1.0 to 1.3 that the failing cases of the revision point and reset domain checks read. Release 1.2's filled top, release 1.4 and the models with fill of releases 1.2 and 1.3 are left to ``make releases``, which builds releases 1.0 to 1.7. Release 1.6's tile is extracted with its fill into a folder of its own, so that building it as a reference no longer leaves its parasitics where the current release's fill timing reads them. The own checks run last in ``make signoff``, so that a miss in them leaves every figure made.

The runs
--------

The tile's layout was recorded with ``--record`` in both grades and the top's in both grades (``runs/signoff.csv``), each SIGNOFF PASS. The top's records are of its final layout, after two earlier top layouts of this release had been taken through the top's sign-off and dropped: one on the tile with the illegal Metal3 fill, and one that took the tiles at 1.15 ns in the balance on the global routes.

In a clean clone with an empty build and an empty ``HOME``, ``make signoff`` ran at commit c795dc4 in 65 minutes at 6 threads, with ``runs/signoff.csv`` brought to commit 2c1eeac, which adds the top's record in the grade, before the top's runs. Its log holds no traceback. It built the bench's checks and their failures, the bench at 6.666 ns, the revision point and reset domain cases, release 1.2's filled tile and release 1.6's layouts, and release 1.7's, every DEF and GDS of releases 1.6 and 1.7 byte for byte as in the working build::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_tile.150: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS vpa_top.150: 32 passed; not applicable: rebuilt, faults

each with the release bars and the record check, the top's with the frozen check against release 1.6's routed top (ports, pins, pin order, outline, TopVia2, TopMetal2) and the goals on the power at 133 MHz (59.732 mW against 60.38 mW) and on the period in the grade. ``make changes-1.7`` proved the tile and the top's shell equal to release 1.6's, and ``make changes-1.7-fails`` found both bad cases different. The own checks passed 4 of 4 in the grade's folder and 13 of 14 at 7.5 ns, where the floorplan check failed on utilization at both levels, as ``signoff/pending`` lists::

    FAIL  utilization 0.590, target at most 0.58 and at least 0.53
    FAIL  utilization over the top's own area 0.522, target at most 0.52 and at least 0.47
    clock pass  insertion 3.359 ns, limit 4.6 ns
    clock pass  skew 0.532 ns, limit 0.6 ns

so ``make signoff`` ended failing at its last step, after the power figures of both grades, the tree power and the grid in scan shift. ``make fill-margin fill-margin-150`` and ``make handoff`` then passed in the same build, every model within 5% or 5 ps of its layout's timing at every corner in both grades, and every figure of the power, the fill margins and the hand-off equal to the working build's. In another clean clone at commit bf202ec, ``make releases`` rebuilt releases 1.0 to 1.6 in 46 minutes at 4 threads, and each of their 40 DEF and GDS files came out byte for byte as in the working build, with no traceback in its log; that commit's release 1.7 predates the tile's final fill and is not this release.

Release 1.6 against release 1.7
-------------------------------

.. list-table:: Release 1.6 (run 44) against release 1.7 (this run), at 7.5 and 6.666 ns
   :header-rows: 1

   * - figure
     - release 1.6, 7.5 ns
     - release 1.6, 6.666 ns
     - release 1.7, 7.5 ns
     - release 1.7, 6.666 ns
   * - sign-off setup and hold: tile
     - +0.731, +0.098 ns
     - +0.289, +0.098 ns
     - +0.728, +0.086 ns
     - +0.444, +0.086 ns
   * - sign-off setup and hold: top
     - +1.248, +0.072 ns
     - +0.414, +0.072 ns
     - +0.912, +0.087 ns
     - +0.078, +0.087 ns
   * - with the fill grounded, setup: tile, top, flat
     - +0.702, +1.220, +1.136 ns
     - +0.219, +0.386, +0.302 ns
     - +0.689, +0.912, +0.844 ns
     - +0.372, +0.078, +0.010 ns
   * - with the fill grounded, hold: tile, top and flat
     - +0.096, +0.084 ns
     - the same
     - +0.097, +0.088 ns
     - +0.096, +0.082 ns
   * - setup at 10% more wire capacitance: tile, top, flat
     - +0.568, +1.125, +0.952 ns
     - +0.084, +0.291, +0.118 ns
     - +0.598, +0.709, +0.674 ns
     - +0.214, -0.125, -0.160 ns
   * - lasts to: tile, top, flat
     - about 52%, 65%, 63%
     - 15.8%, about 24%, 16.6%
     - about 74%, 37%, 39%
     - about 23%, 3.8%, 0.6%
   * - insertion, slow, own clock check without fill, and with the fill grounded (hand-off, late)
     - 2.981, 3.032 ns
     - the same
     - 3.359, 3.473 ns
     - the same
   * - skew over the ``clk`` domain, slow, without fill and with the fill grounded
     - 0.554, 0.577 ns
     - the same
     - 0.532, 0.630 ns
     - the same
   * - hold cells, share of cell area: tile, top
     - 0.36%, 3.85%
     - the same
     - 0.87%, 4.44%
     - the same
   * - cell area: tile, the top's own
     - 218,775, 652,484 um2
     - the same
     - 213,089, 645,222 um2
     - the same
   * - utilization: tile, the top's own area
     - 60.5%, 52.46%
     - the same
     - 58.95%, 52.19%
     - the same
   * - cells routed, fill and antenna diodes apart: tile, the top's own, block
     - 15,395, 29,077, 121,447
     - the same
     - 14,788, 28,431, 117,159
     - the same
   * - cells at synthesis: tile, the top's own
     - 13,028, 15,927
     - the same
     - 12,249, 15,945
     - the same
   * - power on the window, typical corner, without fill: block
     - 59.785 mW
     - 67.178 mW
     - 59.732 mW
     - 67.129 mW
   * - tile, six tiles, the top's own
     - 5.411, 32.464, 27.320 mW
     - 6.092, 36.549, 30.629 mW
     - 5.402, 32.410, 27.322 mW
     - 6.080, 36.482, 30.647 mW
   * - block: clock trees and gates, registers, SRAMs, the rest
     - 14.372, 24.147, 7.963, 13.303 mW
     - 16.151, 27.119, 8.925, 14.983 mW
     - 14.213, 24.034, 7.958, 13.527 mW
     - 15.972, 26.991, 8.920, 15.246 mW
   * - idle, block
     - 9.590 mW
     - 10.773 mW
     - 9.843 mW
     - 11.053 mW
   * - scan shift, estimate: block (tile, the top's own)
     - 111.4 mW (14.1, 26.7)
     - the same
     - 112.5 mW (14.3, 26.7)
     - the same
   * - clock tree cells with the clock gates: tile, top
     - 457, 2,828
     - the same
     - 446, 2,512
     - the same
   * - static IR drop on ``VDD``, sign-off, on the window: tile, top
     - 0.014%, 0.166%
     - 0.016%, 0.186%
     - 0.018%, 0.170%
     - 0.020%, 0.192%
   * - grid's worst current-density ratio on the window: tile, top
     - 0.042, 0.127
     - not run
     - 0.059, 0.128
     - not run
   * - in scan shift, estimated: ``VDD`` and ``VSS`` drop, worst current-density ratio: tile, top
     - tile 0.114% and 0.192%, ratio 0.074, top 0.116% and 0.073%, ratio 0.022
     - the same
     - tile 0.171% and 0.112%, ratio 0.063, top 0.115% and 0.075%, ratio 0.023
     - the same
   * - density with fill, Metal1 to Metal5, global: tile
     - 36.90, 35.44, 35.39, 39.62, 39.74%
     - the same
     - 36.95, 36.16, 35.08, 39.79, 40.00%
     - the same
   * - density with fill, Metal1 to Metal5 and TopMetal1, global: top with tiles
     - 39.00, 42.19, 43.26, 39.84, 37.55, 44.52%
     - the same
     - 39.03, 42.60, 43.17, 39.96, 37.81, 44.85%
     - the same
   * - mutants caught, all and control: tile, top
     - 29 and 18, 27 and 19
     - the same
     - 29 and 18, 27 and 19
     - the same

The cells are counted in the final netlists (``make area-classes``), the clock tree cells as ``scripts/power_split.py`` sorts them, and the cell area by class is in the specification, section Area budget. The power of the block hardly moves: the tile saves 0.009 mW, and the top's own logic, with 7,262 um2 fewer cells, takes 27.322 mW where it took 27.320 mW, because its clock tree reaches its registers later through more levels and its hold cells grew by 3,600 um2.

Not run or open
---------------

The utilization misses the specification's target at both levels, 58.95% in the tile and 52.19% at the top (``signoff/pending``). The skew aims of 0.50 ns without fill and 0.55 ns with the fill grounded are missed (0.532 and 0.630 ns), and with the fill grounded the skew is over the specification's 0.6 ns. In the 150 MHz grade the flat design and the top fail at 10% more wire capacitance on the op stream's inputs, below release 1.6's margin, and with the fill grounded they keep +0.010 and +0.078 ns. The kit's extra DRC rules, its density deck and the stricter antenna deck were not run on release 1.7's layouts. The models' input capacitances and clock tree paths in the integration notes are release 1.6's. The scan shift figures are estimates.

