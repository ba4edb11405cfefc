Release 1.5
===========

Release 1.5 lays both levels out again from its sources for power (L1 to L5, design review table). Its function is release 1.4's, apart from REVISION 0x0105: ``make changes-1.5`` proves the tile's synthesis netlist equal to release 1.4's at every output in every cycle from reset, and the top's two changed units likewise, and fails on a weight feed whose high bits hold while they change. The trees and the held fields are decided in run 39. This record gives what the first whole runs found, what was changed for it, and the release's figures.

The top's skew
--------------

The first top with the tree of run 39 (leaves aimed at 0.15 ns) passed sign-off, 59.26 mW on the window, but the own clock check on sign-off's extraction failed::

    clock vpa_top own sinks: 6391, late arrival 3.026 to 3.391 ns
    clock pass  insertion 3.391 ns, limit 4.6 ns
    clock FAIL  skew 0.732 ns, limit 0.6 ns

The same check on the flow's own extraction had given 0.532 ns, and on release 1.4's top both extractions agree (0.486 and 0.479 ns). The slow tree of weak buffers moves most between the two extractions, and its leaves, balanced at the placement's estimate, spread over 0.365 ns in sign-off's. The clock arrivals at the top's registers follow sign-off's with a correlation of 0.54 at the placement's estimate, 0.976 on the global routes and 0.994 after routing. Three changes followed, each judged on sign-off's extraction of a layout of its own:

.. list-table:: Top layouts on sign-off's extraction, without fill
   :header-rows: 1

   * - layout
     - tree
     - balance
     - insertion (ns)
     - skew (ns)
     - tree at the global routes (mW)
   * - first
     - aim 0.15 ns, 4x and 8x
     - 0.1 ns at the tree stage
     - 3.391
     - 0.732
     - 5.73 at the tree stage
   * - B
     - aim 0.1 ns, 4x and 8x
     - 0.1 ns at the tree stage
     - 3.072
     - 0.595
     - 6.00 at the tree stage
   * - C
     - aim 0.1 ns, 4x to 16x
     - 0.1 ns at the tree stage
     - 2.815
     - 0.621
     - 6.38 at the tree stage
   * - F
     - as B
     - as B, again on the global routes into 0.15 ns, tiles at 1.20 ns
     - 3.131
     - 0.600
     - 6.32
   * - G
     - as B
     - as F into 0.1 ns
     - 3.182
     - 0.687
     - 6.97
   * - K
     - as B
     - 0.2 ns at the tree stage, 0.15 ns on the global routes, tiles at 1.15 ns
     - 3.050
     - 0.536
     - 5.90
   * - released
     - as B
     - as K, with the inputs buffered beside their pins (below)
     - 3.180
     - 0.535
     - not priced there, 5.46 at the tree stage

In K the top's own registers lie 2.873 to 3.050 ns late and the tiles' 2.834 to 3.032 ns, so neither side is the earliest by much. A tighter window on the global routes (G) added about 2,000 buffers more and moved the latest leaves later, and 16x buffers (C) shortened the insertion but widened the leaves and cost 0.35 ns of setup.

The compute reset
-----------------

With the fill grounded, the top's worst setup path was the recovery of the compute reset, from ``u_reset.logic_stage`` through 30 buffers to ``u_weight_1.u_read_data``, and at 10% more wire capacitance it failed::

    vpa_top_func_slow.rpt        +0.304   -0.127   -0.555  +7.1%

The placer and the repairs had buffered the reset's 5,786 loads into a tree up to 25 levels deep. Clocking the reset stage earlier would have widened the skew over the domain (0.777 ns with it two buffers up its branch), so the reset's tree is built again instead: once the clock tree is built, its buffers are taken out and the tree builder builds a balanced one on the reset net, 883 buffers and 5 levels. The margin then lasts to 12.4% on the top.

Inputs beside their pins
------------------------

The hand-off of layout K failed its model comparison: the top's models missed the flat timing of the ``pix_*`` and ``res_*`` input setup by 44 and 49 ps at the slow corner. The ports' own buffers go in at placement and were legalized away from the pins, so the pixel inputs carried up to 272 fF of wire, which the models lump into the pins' capacitance. As release 1.1's ECO did, every input over the port load limit (10 fF, 20 fF for a clock) now takes a ``sg13g2_buf_4`` beside its pin on the global routes, before the tree is balanced there: 96 pins, ``clk`` and ``pclk`` among them. Every model figure then agrees within 5% or 5 ps, the largest input capacitance is 18.7 fF (``scan_in[4]``), and the layout takes 0.28 mW more on the window than K (59.45 mW). The buffer at ``clk`` moves every clock arrival 0.13 to 0.15 ns later: the top's own registers lie 3.018 to 3.180 ns after the pin and the tiles' 2.980 to 3.176 ns, and the skew stays at 0.535 ns.

The release
-----------

Release 1.5 is commit d28ddf0. From a clean checkout of it into an empty build, ``make signoff`` (52 minutes at 4 threads) built releases 1.0 to 1.4, every DEF and GDS byte for byte as in the working build, built release 1.5's tile and top with their fill, compared both releases' netlists (the tile whole and the top's two changed units, equal at every output in every cycle from reset, and the comparison refuted both weight feeds of ``tests/cases/held_bad``), and gave::

    SIGNOFF PASS vpa_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults

The top's run passed its frozen check against release 1.4's routed top (6 of 6), its goals (3 of 3, the power goal among them at 59.729 mW) and its record (24 of 24), and the tile's its frozen check and record. The own checks passed, 13 of 13, and the power figures equal the working build's. In the same build ``make handoff`` passed with no model figure off, ``make fill-margin`` gave the margins below, ``signoff run --release`` gave SIGNOFF PASS on both levels, and ``--record`` on both left ``runs/signoff.csv`` as committed. The kit's extra rules (``make drc-extra-rules``) and density deck ran on the working build, whose layouts equal the clean run's: 862 rules and no marker on the tile (152 s) and on the top (1,486 s). The density deck (``run_drc.py --density_only``) marks only TM1.c and TM2.c on the tile and TM2.c on the top, the global minimums of layers that those levels do not own, with no window marker (468 s on the top at 3 threads, 56 s on the tile).

The top's power on the window is 59.729 mW against the goal of at most 60.28 mW, 10.8% under release 1.4's 66.982 mW. The clock trees and gates take 14.26 mW where they took 18.96 mW, and the registers 23.70 mW where they took 26.59 mW, the held fields' share of the saving. The SRAMs and the rest stay within 0.33 mW of release 1.4's.

.. list-table:: Release 1.4 against release 1.5 (release 1.4 from runs 37 and 38)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - power on the window, typical corner, without fill: block
     - 66.982 mW
     - 59.729 mW
   * - tile, six tiles, the top's own
     - 6.083, 36.499, 30.484 mW
     - 5.447, 32.685, 27.045 mW
   * - block: clock trees and gates, registers, SRAMs, the rest
     - 18.957, 26.587, 7.975, 13.464 mW
     - 14.261, 23.698, 7.981, 13.789 mW
   * - tile: clock tree and gates, registers, the rest
     - 1.607, 2.948, 1.528 mW
     - 1.209, 2.704, 1.534 mW
   * - idle, block (clock trees and gates)
     - 12.279 mW (9.819)
     - 10.088 mW (7.623)
   * - scan shift, estimate
     - not estimated
     - 106.7 mW (tile 13.3, the top's own 27.1)
   * - tile clock tree cells
     - 325: 126 ``inv_4``, 90 ``inv_2``, 42 ``buf_8``, 22 ``buf_1``, 15 ``buf_4``, 10 ``inv_1``, 10 ``inv_8``, 7 ``buf_16``, 2 ``buf_2``, 1 ``inv_16``
     - 410: 331 ``buf_2``, 77 ``buf_4``, 2 ``buf_8``
   * - top clock tree buffers
     - 3,134: 1,894 ``buf_4``, 747 ``buf_2``, 422 ``buf_8``, 71 ``buf_16``
     - 2,035: 1,242 ``buf_4``, 397 ``buf_2``, 396 ``buf_8``
   * - clock gates: tile, top
     - 63, 333
     - 64, 349
   * - sinks a leaf buffer, mean (at most 8): tile, top
     - 6.2, 3.8
     - 4.1, 5.8
   * - insertion, slow, own clock check without fill, and with the fill grounded (hand-off, late)
     - 2.422 and 2.487 ns
     - 3.180 and 3.286 ns
   * - skew over the ``clk`` domain, slow, without fill and with the fill grounded
     - 0.479 and 0.527 ns
     - 0.535 and 0.570 ns
   * - hold cells, share of cell area: tile, top
     - 0.18%, 4.33%
     - 0.36%, 4.43%
   * - sign-off setup and hold: tile, top
     - +0.529 and +0.081, +0.645 and +0.076 ns
     - +0.560 and +0.097, +0.733 and +0.087 ns
   * - with the fill grounded, setup and hold: tile, top, flat
     - +0.433 and +0.083, +0.578 and +0.083, +0.433 and +0.083 ns
     - +0.465 and +0.091, +0.500 and +0.092, +0.500 and +0.092 ns
   * - setup at 10% more wire capacitance, lasts to: tile, top and flat
     - +0.223 (about 21%), +0.219 (15.9%) ns
     - +0.323 (about 32%), +0.081 (12.0%) ns
   * - cells routed, fill and antenna diodes apart: tile, the top's own, block
     - 14,859, 32,025, 121,179
     - 15,069, 32,758, 123,172
   * - utilization: tile, the top's own area
     - 58.7%, 53.3%
     - 59.0%, 53.4%
   * - static IR drop on ``VDD``: tile, top
     - 0.021%, 0.234% (whole workload)
     - 0.026%, 0.147% (window)
   * - grid's worst current-density ratio: tile, top
     - 0.072, 0.179 (whole workload)
     - 0.079, 0.120 (window)
   * - density with fill, Metal1 to Metal5, global: tile
     - 36.99, 36.39, 35.10, 37.12, 39.34%
     - 36.74, 36.51, 35.54, 38.11, 39.48%
   * - density with fill, Metal1 to Metal5 and TopMetal1, global: top with tiles
     - 38.94, 42.04, 42.84, 38.30, 37.62, 44.49%
     - 38.85, 42.27, 43.17, 38.99, 37.86, 44.05%

The cells are counted in the final DEF files. The clock tree cells are those that drive a clock net, as ``scripts/power_split.py`` sorts them, with the clock gates apart. Sinks a leaf buffer count the clock pins on each net whose driver is a clock buffer and whose loads are all clock pins. Release 1.4's IR drop and current density come from its sign-off run on the whole workload, which drew less current than the window (57.14 mW), and ``scripts/check_current_density.py`` was run on that run's IR model for this table. The tile's tree has 85 cells more than release 1.3's and more leaves with fewer registers each, all of them 2x and 4x buffers, and takes 0.40 mW less with its gates on the window.

At 10% more wire capacitance with the fill grounded the top keeps +0.081 ns, on the compute reset's recovery from ``u_reset.logic_stage`` to ``u_bank_5.u_band.q[60]``, and the margin lasts to 12.0%, where release 1.4's lasted to 15.9%. The reset's balanced tree made it last longer than the placer's (7.1%), but the path stays the top's least robust.

Sign-off's mutant draw on release 1.5's RTL left six survivors, as on release 1.4. Five are the mutations of release 1.4's survivors. The sixth is new, in the weight feed's held bits: ``weights_high[32]`` of stage 2 read as 0 in the compare that loads them, which the workload never meets with that bit falling while the other held bits stay. The bench is locked, so the better test stands beside it: the same mutation made by hand (``tests/cases/held_bad/stage2_bit32.patch``) fails the comparison with release 1.4, refuted at ``weight[76]``, in ``make changes-1.5-fails``.

Not done
--------

- Moving late leaves one buffer up their branch on the global routes, to shorten them without new buffers, made them later (the latest sink went from 2.96 to 4.06 ns), because the new connection ran to a net far from the leaf. It was dropped.
- Release 1.5's fill was not timed floating.
- One tie cell at the top drives the reset pins of 651 flip-flops without reset through 204 buffers up to 20 deep, which the layout's repairs inserted. Release 1.4 had 200 such buffers. The net is constant, so they take no switching power, but 1,965 um2, 0.29% of the top's cell area. Tie cells placed at their loads would need no buffer.
