Release 1.8: the CNN sum across other kernels
=============================================

Release 1.8 mends CNN with KEEP, which started from the sums of whatever kernel ran last rather than from the previous CNN operation's, lays both levels out again from release 1.8's sources with release 1.7's settings in the same outlines and pins, and signs both off at 7.5 ns and at the 150 MHz grade's 6.666 ns. REVISION reads 0x00000108.

The cause and the mend
----------------------

Each PE had one accumulator, which every MAC loaded. CONV3X3, WINDOW and EWISE start it at their first MAC, and CNN's first tap with KEEP accumulated onto whatever it held. So a kernel between the passes of a CNN layer replaced the layer's partial sums with its own last result. With every operation legal and sent back to back from idle (CNN NOWB with one tap of weight 2 on activations of 1, a CONV3X3 of two blocks on other regions, CNN KEEP, DRAIN), release 1.7 drains these words, where the interface's rule gives 0x0004000400040004 in all six::

    DRAIN 1 word 0, bank 0 address 200: expected 0004000400040004 seen 0008000b000b0008 (...), written by op 11 CNN KEEP after a CONV3X3 block 0 column 0
    DRAIN 1 word 5, bank 5 address 200: expected 0004000400040004 seen 0006000800080006 (...), written by op 11 CNN KEEP after a CONV3X3 block 0 column 5
    DRAIN 3 word 0, bank 0 address 201: expected 0004000400040004 seen 0007000700070007 (...), written by op 16 CNN KEEP after a WINDOW block 0 column 0
    DRAIN 5 word 0, bank 0 address 202: expected 0004000400040004 seen 0008000800080008 (...), written by op 21 CNN KEEP after an EWISE block 0 column 0

Release 1.8 gives every PE a second 40-bit register, CS, the CNN sum, on a gated clock of its own and cleared by reset (``eco/r1.8/03_cnn_sum.patch``). A CNN step is the only micro-operation with ``msrc`` 1. The product stage marks it, and in the accumulate stage a CNN step adds its product to CS and loads both CS and the accumulator, which the write-back reads, while every other MAC adds to the accumulator and leaves CS alone. The adder's other operand comes through an AND-OR select of the accumulator and CS, which takes the place of the multiplexer that stood behind the adder. The accumulate controls become ``add_acc``, ``add_sum`` and ``cnn``, with kept copies for PE rows 1 to 3 as before.

The bench's model had refused KEEP after a kernel that is not CNN. Its wavefront now carries the CNN sum per PE beside the accumulator, and its comparison of that sum with the direct formula runs after every kernel, so a kernel that disturbs the sum fails the model's own check. The random kernel generator lets KEEP follow any kernel. The new keep test (``eco/r1.8/04_bench_keep.patch``) sends the failing case word for word and checks the drained words by hand as well as through the model, then the same with WINDOW and with EWISE, all three between the passes, KEEP with a count of three after an EWISE, KEEP and NOWB after three kernels, KEEP after a LOAD and a DRAIN, KEEP as the first kernel after a reset and after ``rst_n`` between the passes, and random rounds. Sign-off allows at most 12 bench runs, so the cnn run runs the keep test after the cnn test and a reset of the compute domain, and ``+test=keep`` runs it alone. ``make bench-keep`` passes it on release 1.8, and ``make bench-keep-1.7-fails`` runs it on release 1.7's RTL, where it fails with the four words above (405 errors) while the model agrees with the values worked out by hand. The 12 runs pass on release 1.8 at both periods.

Release 1.8's sources were reviewed from the requirements, the specification and the interface alone (the design review, P2 to P6). The review found no fault in the function, and the budgets and documents that it questioned are answered below.

The tile
--------

The tile is laid out again with release 1.7's settings. It adds 169 registers (160 for CS, the product stage's CNN mark and the accumulate stage's controls with their row copies) and four clock gates.

.. list-table:: The tile's cell area by class at the final stage, um2 (``make area-classes-1.8``)
   :header-rows: 1

   * - class
     - release 1.7
     - release 1.8
     - change
   * - registers
     - 65,320
     - 73,623
     - +8,303
   * - scan multiplexing
     - 19,267
     - 21,697
     - +2,430
   * - logic, rebuilt and upsized
     - 101,653
     - 103,698
     - +2,045
   * - clock gates
     - 1,974
     - 2,097
     - +123
   * - clock tree
     - 3,861
     - 3,781
     - -80
   * - reset tree
     - 1,885
     - 2,094
     - +209
   * - port buffers
     - 4,280
     - 4,111
     - -169
   * - repair buffers
     - 10,886
     - 10,453
     - -433
   * - hold cells
     - 2,498
     - 1,818
     - -680
   * - spares and antenna diodes
     - 1,462
     - 1,452
     - -10
   * - all, utilization
     - 213,089 (58.95%)
     - 224,824 (62.20%)
     - +11,735 (+3.25 points)

The registers with their scan take 10,733 um2 of the 11,735, and the select and the controls 2,045 um2 of logic. Every other class lies within its layout's spread. With every other class at its budget (the specification, section Area budget) the tile would take 61.0%. The specification's 58% is therefore out of reach in the outline that the top's floorplan has stood on since release 1.2, and the utilization stays listed in ``signoff/pending`` with its figure.

The specification names the 40-bit accumulate loop a single-cycle risk. On the filled tiles at 6.666 ns, with the fill grounded, the select costs nothing on it, since the multiplexer behind the adder is gone::

    build/mac_timing/tile17.txt:
    product  128 endpoints, worst slack 0.372 ns from weight[6]$_DFF_PN0_/Q to g_row[3].u_pe.u_mac.product[27]$_DFF_PN0_/D
    acc      160 endpoints, worst slack 0.490 ns from acc_accumulate$_DFF_PN0_/Q to g_row[0].u_pe.u_mac.acc[39]$_DFF_PN0_/D
    build/mac_timing/tile18.txt:
    product  128 endpoints, worst slack 0.324 ns from product_msrc[0]$_DFF_PN0_/Q to g_row[0].u_pe.u_mac.product[25]$_DFF_PN0_/D
    acc      160 endpoints, worst slack 0.663 ns from g_product[2].add_acc$_DFF_PN0_/Q to g_row[2].u_pe.u_mac.acc[39]$_DFF_PN0_/D
    cnn_sum  160 endpoints, worst slack 0.651 ns from g_product[2].add_acc$_DFF_PN0_/Q to g_row[2].u_pe.u_mac.cnn_sum[39]$_DFF_PN0_/D

The product path, which the 150 MHz grade binds, moves by 0.05 ns with the new placement.

The top
-------

The top's RTL changes only in REVISION. The revision stage was first run on release 1.7's routed top, as for releases 1.2 and 1.3, and refused the change::

    FAIL  u_config.rdata[3]$_DFF_PP0_ reads no revision bit that changes, so a metal-only change cannot make it
    FAIL  u_config.g_revision\[2\].u_bit also reaches u_config.rdata\[8\]$_DFF_PP0_ D, which the comparison finds unchanged

Synthesis keeps both tie cells of every bit (32), but the electrical repair at placement serves a bit's load from a neighbouring tie cell of the same value, often another bit's, and removes the bit's own (11 removed on release 1.7's top, which keeps both cells for 5 of the 16 bits). Bit 3 of release 1.7 had no low cell of its own left, and bit 2's cell also fed bit 8. Release 1.8 therefore lays the top out again, with release 1.7's settings and release 1.8's tiles. Its own layout loses the same 11 cells, so a later metal-only change of REVISION is no more possible on it (the specification, section Revisions and spare cells).

Release 1.8's tile clocks its registers about 0.12 ns earlier than release 1.7's: the filled slow view's clock tree paths run 1.14 to 1.31 ns against 1.26 to 1.42 ns. With release 1.7's tile latencies in the top's balance (1.15 ns at the tree stage and 1.33 ns on the global routes) the hold repair on the global routes added 1,968 buffers, against 699 on release 1.7's top. ``flow/r1.8/vpa_top.tcl`` takes the tiles 0.12 ns earlier at both stages (1.03 and 1.21 ns), which gave 1,629.

The layout passed sign-off at 7.5 ns (setup +0.834 ns, hold +0.062 ns) but missed at 6.666 ns by 0.0001 ns, from bank 5's band register to the result output across the top::

    fail setup/func/slow_1p08V_125C: -7.2e-05 ns (at least 0), u_bank_5.u_band.q[31]$_DFF_PP0_/Q to u_result_output.g_entry[2].u_entry.q[31]$_DFF_PP0_/D; 1 of 15942 endpoints miss, by 7.2e-05 ns in all

The path is a long wire with four inverter repeaters of 0.6 to 0.8 ns each, and its capture register is clocked 0.46 ns before its launch register. With the fill grounded it lost 0.2 ns more. The layout tool's own extraction and constraints, without the derates, gave it +0.48 ns at 6.666 ns, so no setup margin in layout would have reached it. The routed top therefore takes a setup repair by sizing alone on the routed database (``flow/eco/timing.tcl``, make's ``TIMING_FROM``): the routed top is filled and extracted as sign-off extracts, with the fill grounded, the stage times it with sign-off's constraints of the grade and 5% derates, sizes up cells on the paths under its margin, with no buffer, no change to the clock tree and no smaller size, legalizes them, and routes their nets again through the ECO's route stage. A margin of 0.05 ns sized 11 cells and left the flat op stream inputs at -0.014 ns with the fill grounded, since their port budgets count from the mean arrival of every register, tiles included, and flat timing reads them about 0.07 ns below the top's own. At 0.12 ns::

    before sizing:
    worst slack max -0.204
    eco: 25 cells resized, 9 moved, 57 nets to route
    after sizing, on the wires before the change:
    worst slack max 0.123

The router left no violation and no antenna. The top is then filled again.

.. list-table:: The top's own cell area by class at the final stage, um2 (``make area-classes-1.8``, release 1.8 before the sizing stage)
   :header-rows: 1

   * - class
     - release 1.7
     - release 1.8
     - change
   * - logic, rebuilt and upsized
     - 87,097
     - 85,502
     - -1,595
   * - clock tree with its balance
     - 33,884
     - 33,857
     - -27
   * - port buffers
     - 1,996
     - 2,635
     - +639
   * - repair buffers
     - 48,230
     - 45,251
     - -2,979
   * - hold cells
     - 29,558
     - 41,062
     - +11,504
   * - all, utilization of the top's own area
     - 645,222 (52.19%)
     - 652,876 (52.48%)
     - +7,654

The top's registers, clock gates, reset tree, tie cells, spares and diodes are as in release 1.7 within 200 um2. The hold cells sit on paths between registers of one unit, mostly in the kernel pipeline's delay lines (277 chains against 38), the halo feeder and the weight feed, where the balance on the global routes left adjacent leaves of one unit further apart than release 1.7's. The top's layout follows small changes of its inputs, here the tile's models, by thousands of um2, and no setting was changed for it. The sizing stage adds 98 um2, so the top's own cells take 652,974 um2, 52.48%.

Power
-----

Release 1.8's power on the window was to stay within 3% of release 1.7's 59.732 mW, a goal set before the layouts. The top's sign-off at 7.5 ns gave 61.531 mW, 3.01% more, so the goal was missed by 0.011 mW and release 1.8 states its power without a bound (the specification, section Power). Each tile takes 5.669 mW against 5.402 mW: 0.105 mW more in the registers, since the inputs of the CS registers follow every accumulator load though their clock runs for CNN alone, and 0.134 mW more in the tile's clock tree as built again. The top's own logic takes 27.517 mW against 27.322 mW. At 6.666 ns each tile takes 6.381 mW against 6.080 mW.
The runs
--------

The tile's layout was recorded with ``--record`` in both grades at 05:20 to 05:40 of the working build, and the top's final layout, after its sizing stage and fill, in both grades (``runs/signoff.csv``), each a whole run with SIGNOFF PASS::

    SIGNOFF PASS vpa_tile: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS vpa_tile.150: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS vpa_top.150: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS vpa_top: 31 passed; not applicable: rebuilt, faults, record

The top's runs include the frozen check against release 1.7's routed top (ports, pins, pin order, outline, TopVia2, TopMetal2). Two earlier top layouts of this release were dropped: one that took release 1.7's tile latencies in the balance, and the layout before its sizing stage, whose sign-off at 7.5 ns passed and at 6.666 ns failed. The tile was then signed off again with the release bars in both grades, each comparing its figures with the record::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_tile.150: 30 passed; not applicable: macros, rebuilt, levels, faults

The top was then signed off the same way in both grades::

    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS vpa_top.150: 32 passed; not applicable: rebuilt, faults

The own checks passed 4 of 4 in the grade's folder and 12 of 14 at 7.5 ns, where the floorplan check fails on utilization at both levels and the density check on the tile's Metal3, as ``signoff/pending`` lists::

    FAIL  utilization 0.622, target at most 0.58 and at least 0.53
    FAIL  utilization over the top's own area 0.525, target at most 0.52 and at least 0.47
    Metal3       9953     34.61 35.00..60.00   34.47..34.76 25.00..75.00 /800  global UNDER
    clock pass  insertion 3.415 ns, limit 4.6 ns
    clock pass  skew 0.573 ns, limit 0.6 ns

``make bench-keep``, ``make bench-keep-1.7-fails`` and ``make top-changes-1.8`` passed. The kit's extra DRC rules on the filled tile (157 s) and the filled top (1,774 s, each tile a black box) gave no marker. The kit's density deck marks TM2.c alone on the filled top, and TM1.c, TM2.c and M3.j on the tile alone. A stricter copy of the kit's antenna deck, which takes no gate as protected by a driver that only a higher metal joins, marks nothing on the filled top with its tiles merged (14 minutes). ``make handoff`` passed: every view read back, the standalone SDC of each grade and mode giving the project's slack, and every figure of both levels' models within 5% or 5 ps of the layout's timing at every corner in both grades, the top's within 4 ps and the tile's within 2 ps. ``make fill-margin`` and ``make fill-margin-150`` gave the margins in the table below.

In a clean clone with an empty build, ``make releases`` at commit 8d7e8c9 rebuilt releases 1.0 to 1.7 in 77 minutes beside the working build's runs, with no error or traceback (that commit's release 1.8 predates the sizing stage and is not this release), and the layouts that the working build also holds (release 1.0's and 1.2's tiles and release 1.7's tile and top with their fill) came out byte for byte the same. In the same clone at commit 262d646, ``make release-1.8`` rebuilt release 1.8's tile, its fill, the top before its sizing stage, the sizing stage and the top's fill, every DEF and GDS byte for byte as in the working build. A whole ``make signoff`` in a clean clone was not run for release 1.8, so the sign-off runs are the working build's.

Release 1.7 against release 1.8
-------------------------------

.. list-table:: Release 1.7 (run 46) against release 1.8 (this run), at 7.5 and 6.666 ns
   :header-rows: 1

   * - figure
     - release 1.7, 7.5 ns
     - release 1.7, 6.666 ns
     - release 1.8, 7.5 ns
     - release 1.8, 6.666 ns
   * - sign-off setup and hold: tile
     - +0.728, +0.086 ns
     - +0.444, +0.086 ns
     - +0.858, +0.077 ns
     - +0.417, +0.077 ns
   * - sign-off setup and hold: top
     - +0.912, +0.087 ns
     - +0.078, +0.087 ns
     - +0.948, +0.063 ns
     - +0.114, +0.063 ns
   * - with the fill grounded, setup: tile, top, flat
     - +0.689, +0.912, +0.844 ns
     - +0.372, +0.078, +0.010 ns
     - +0.688, +0.948, +0.878 ns
     - +0.324, +0.114, +0.044 ns
   * - setup at 10% more wire capacitance: tile, top, flat
     - +0.598, +0.709, +0.674 ns
     - +0.214, -0.125, -0.160 ns
     - +0.577, +0.632, +0.632 ns
     - +0.186, -0.202, -0.202 ns
   * - insertion and skew, slow, own clock check without fill
     - 3.359, 0.532 ns
     - the same
     - 3.415, 0.573 ns
     - the same
   * - insertion and skew with the fill grounded (hand-off, late)
     - 3.473, 0.630 ns
     - the same
     - 3.515, 0.644 ns
     - the same
   * - hold cells, share of cell area: tile, top
     - 0.87%, 4.44%
     - the same
     - 0.32%, 6.09%
     - the same
   * - cell area: tile, the top's own
     - 213,089, 645,222 um2
     - the same
     - 224,824, 652,974 um2
     - the same
   * - utilization: tile, the top's own area
     - 58.95%, 52.19%
     - the same
     - 62.20%, 52.48%
     - the same
   * - cells routed, fill and antenna diodes apart: tile, the top's own, block
     - 14,788, 28,431, 117,159
     - the same
     - 14,923, 29,115, 118,653
     - the same
   * - cells at synthesis: tile, the top's own
     - 12,249, 15,945
     - the same
     - 12,609, 15,885
     - the same
   * - power on the window, typical corner, without fill: block
     - 59.732 mW
     - 67.129 mW
     - 61.535 mW
     - 69.153 mW
   * - tile, six tiles, the top's own
     - 5.402, 32.410, 27.322 mW
     - 6.080, 36.482, 30.647 mW
     - 5.669, 34.014, 27.521 mW
     - 6.381, 38.283, 30.870 mW
   * - block: clock trees and gates, registers, SRAMs, the rest
     - 14.213, 24.034, 7.958, 13.527 mW
     - 15.972, 26.991, 8.920, 15.246 mW
     - 15.491, 24.634, 7.966, 13.444 mW
     - 17.409, 27.669, 8.929, 15.147 mW
   * - idle, block
     - 9.843 mW
     - 11.053 mW
     - 11.084 mW
     - 12.446 mW
   * - scan shift, estimate: block (tile, the top's own)
     - 112.5 mW (14.3, 26.7)
     - the same
     - 117.1 mW (15.1, 26.5)
     - the same
   * - static IR drop on ``VDD``, sign-off, on the window: tile, top
     - 0.018%, 0.170%
     - 0.020%, 0.192%
     - 0.031%, 0.157%
     - 0.035%, 0.176%
   * - grid's worst current-density ratio on the window: tile, top
     - 0.059, 0.128
     - not run
     - 0.095, 0.120
     - not run
   * - in scan shift, estimated: ``VDD`` and ``VSS`` drop, worst current-density ratio: tile, top
     - tile 0.171% and 0.112%, ratio 0.063, top 0.115% and 0.075%, ratio 0.023
     - the same
     - tile 0.122% and 0.140%, ratio 0.078, top 0.115% and 0.069%, ratio 0.021
     - the same
   * - density with fill, Metal1 to Metal5, global: tile
     - 36.95, 36.16, 35.08, 39.79, 40.00%
     - the same
     - 37.07, 35.79, 34.61, 38.53, 39.36%
     - the same
   * - density with fill, Metal1 to Metal5 and TopMetal1, global: top with tiles
     - 39.03, 42.60, 43.17, 39.96, 37.81, 44.85%
     - the same
     - 39.08, 42.60, 43.34, 39.33, 37.73, 44.64%
     - the same
   * - mutants caught, all and control: tile, top
     - 29 and 18, 27 and 19
     - the same
     - 29 and 18, 27 and 19
     - the same

The cells are counted in the final netlists (``make area-classes-1.8``), and the cell area by class is in the specification, section Area budget. The tile's insertion delay at its pin is 0.12 ns shorter than release 1.7's, and the top's own registers come later in the window, so the insertion over the whole domain grows by 0.06 ns and the skew by 0.04 ns without fill.

Not run or open
---------------

The utilization misses the specification's target at both levels, 62.20% in the tile and 52.48% at the top, and the tile alone takes 34.61% of its die on Metal3 against the kit's 35% (``signoff/pending``). The power on the window missed the goal that was set before the layouts by 0.01 mW and is stated without a bound. In the 150 MHz grade the top and the flat design fail at 10% more wire capacitance (-0.202 ns), below release 1.7's margin. The skew aims of release 1.7 (0.50 ns without fill and 0.55 ns with the fill grounded) are missed. REVISION cannot be changed in metal alone on the top. The models' input capacitances in the integration notes are release 1.6's. The scan shift figures are estimates. A whole ``make signoff`` in a clean clone was not run.
