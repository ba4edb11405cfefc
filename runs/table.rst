Runs
====

Slacks are sign-off's: WNS and TNS at the slow corner, hold at the fast corner. Overflow is that of the global route, in tracks over the adjusted capacity. The DRC count is the router's, or the kit's deck where it ran. Area is the standard-cell area and its share of the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um2)
     - inputs
   * - :doc:`00_first_synthesis`
     - both
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - tile 166,017; top own 320,176
     - b84b56d
   * - :doc:`01_tile_first_route`
     - vpa_tile
     - routed DEF, sign-off timing
     - +0.356
     - 0
     - +0.066
     - 0, 1 after repair
     - 0 (router)
     - 207,371 (57.4%)
     - 68d0436 with the back-end stages uncommitted
   * - :doc:`02_tile_metal4_pitch`
     - vpa_tile
     - GDS, sign-off timing, layout, DRC and LVS
     - +0.362
     - 0
     - +0.081
     - 11, 12 after repair
     - 0 (deck)
     - 207,010 (57.3%)
     - 68d0436 with the back-end stages uncommitted
   * - :doc:`03_tile_metal2_adjustment`
     - vpa_tile
     - GDS and views, whole sign-off run
     - +0.375
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 206,589 (57.2%)
     - 4cba519 with the back-end stages uncommitted
   * - :doc:`04_top_congestion`
     - vpa_top
     - placed, global route trials
     - not run
     - not run
     - not run
     - 943 before, 17 after (placed)
     - not routed
     - 56.3% of the own area (placed)
     - 000194f with the top's back end uncommitted
   * - :doc:`05_top_constraints`
     - vpa_top
     - placed, flow checks; routed for the scan budget
     - -0.499 before the scan budget
     - -0.499
     - not run
     - not judged
     - not judged
     - not judged
     - 000194f with the top's back end uncommitted
   * - :doc:`06_top_clock_tree`
     - vpa_top
     - routed DEF, own clock check
     - +0.766
     - 0
     - +0.090
     - 443
     - 0 (router)
     - 633,362 (56.1%)
     - 1bd2452 with its clock settings tidied, uncommitted
   * - :doc:`07_top_route_signoff`
     - vpa_top
     - GDS, sign-off timing and layout groups, decks
     - +0.766
     - 0
     - +0.090
     - 443
     - 0 (deck)
     - 633,362 (56.1%)
     - 1bd2452 with its clock settings tidied, uncommitted
   * - :doc:`10_bench_and_mutants`
     - both
     - bench, mutants and netlist simulation at sign-off
     - not run
     - not run
     - not run
     - not run
     - not run
     - not judged
     - 196ae2a
   * - :doc:`11_tile_signoff`
     - vpa_tile
     - whole sign-off run, SIGNOFF PASS
     - +0.375
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 206,590 (57.2%)
     - 37c7148
   * - :doc:`12_top_signoff`
     - vpa_top
     - whole sign-off run, SIGNOFF FAIL on record only; gatesim, power, ir open
     - +0.766
     - 0
     - +0.090
     - 443 global, 0 after detailed route
     - 0 (deck)
     - 633,360 (56.1%)
     - fffcdd7
   * - :doc:`13_top_gatesim`
     - vpa_top
     - bench, gatesim, power, ir and mutants at sign-off, layout of run 07
     - not run
     - not run
     - not run
     - not run
     - not run
     - not judged
     - 50830d5
   * - :doc:`14_clean_signoff`
     - both
     - make signoff from a clean checkout; both whole runs SIGNOFF PASS (the top's after --record)
     - tile +0.375, top +0.766
     - 0
     - tile +0.091, top +0.090
     - tile 0; top 443 global, 0 after detailed route
     - 0 (deck)
     - tile 206,589 (57.2%); top 633,360 (56.1%)
     - 50830d5
   * - :doc:`15_top_outline`
     - vpa_top
     - GDS on the 52% outline, three layouts; sign-off groups and one whole run
     - +0.111, +0.917, +1.027
     - 0
     - +0.083, +0.098, +0.095
     - 288 global, 0 after detailed route
     - 0 (router)
     - 630,934 (51.7%)
     - b1db8b2, f3b395f
   * - :doc:`16_outline_signoff`
     - both
     - whole sign-off runs from a clean checkout, SIGNOFF PASS on both
     - tile +0.375, top +1.027
     - 0
     - tile +0.091, top +0.095
     - tile 0; top 288 global, 0 after detailed route
     - 0 (deck)
     - tile 206,589 (57.2%); top 630,934 (51.7%)
     - f3b395f
   * - :doc:`17_bench_rates_and_mutants`
     - both
     - bench, coverage and mutants at sign-off, RTL only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not judged
     - 9fa9619 with the bench of 41b7e2d
   * - :doc:`18_handoff`
     - both
     - hand-off views read back, on a top 15 um taller than the frozen outline
     - top +0.952
     - 0
     - top +0.085
     - not recorded
     - not run
     - not judged
     - 9fa9619 with the hand-off of b0dc25e
   * - :doc:`19_clock_skew`
     - vpa_top
     - GDS, sign-off slack and clocks groups, eight layouts
     - +0.515 to +0.952
     - 0
     - +0.081 to +0.099
     - not recorded
     - 0 (router)
     - not judged
     - 9fa9619 to 40c9e19
   * - :doc:`20_freeze_signoff`
     - both
     - make signoff steps from a clean checkout, both whole runs SIGNOFF PASS with --record, own checks, hand-off
     - tile +0.375, top +0.915
     - 0
     - tile +0.091, top +0.086
     - tile 3; top 58 global, 0 after detailed route
     - 0 (deck)
     - tile 206,589 (57.2%); top 670,738 (53.1%)
     - e88fdb9
   * - :doc:`21_release`
     - both
     - make signoff and make handoff from a clean checkout, then signoff run --release, SIGNOFF PASS on both
     - tile +0.375, top +0.915
     - 0
     - tile +0.091, top +0.086
     - tile 3; top 58 global, 0 after detailed route
     - 0 (deck)
     - tile 206,589 (57.2%); top 670,738 (53.1%)
     - df1006c
   * - :doc:`22_fill_density`
     - both
     - release-1.0 GDS measured with the kit's density deck and make own-density, sign-off SPEF files with 10% more capacitance retimed
     - tile +0.375, top +0.915 (+0.141, +0.557 with 10% more)
     - 0
     - tile +0.091, top +0.086
     - not run
     - density deck only: tile 7 rules, top 13, each under a minimum
     - tile 206,589 (57.2%); top 670,738 (53.1%)
     - df1006c
   * - :doc:`23_timing_models`
     - both
     - timing models of each corner written from sign-off's extraction on the release-1.0 layout, compared with each level's own timing at three corners
     - tile +0.375, top +0.915
     - 0
     - tile +0.091, top +0.086
     - not run
     - not run
     - tile 206,589 (57.2%); top 670,738 (53.1%)
     - df1006c with the new scripts
   * - :doc:`24_eco_release_1_1`
     - both
     - release 1.1: ECO on the routed release 1.0 top, make signoff with both whole runs SIGNOFF PASS and the frozen check, own checks, hand-off
     - tile +0.375, top +0.883
     - 0
     - tile +0.091, top +0.086
     - top: incremental global route of 765 nets, 5 edges over with free tracks
     - 0 (router and deck)
     - tile 206,589 (57.2%); top 675,675 (53.3%)
     - 4ca0340
   * - :doc:`25_release_1_1`
     - both
     - release 1.1: make signoff and make handoff from a clean checkout, then signoff run --release, SIGNOFF PASS on both with the frozen check
     - tile +0.375, top +0.883
     - 0
     - tile +0.091, top +0.086
     - as run 24
     - 0 (deck)
     - tile 206,589 (57.2%); top 675,675 (53.3%)
     - 3297c8f
   * - :doc:`26_metal_revision_trial`
     - vpa_top
     - a revision bit moved to its other tie cell in metal alone, on a scratch copy of the release 1.1 layout; sign-off's frozen check with base layers kept, and its gate-level runs
     - not run
     - not run
     - not run
     - incremental route of 2 nets
     - 0 (router)
     - unchanged
     - 3297c8f

   * - :doc:`27_fill`
     - both
     - fill of the routed release 1.0 tile and release 1.1 top; density, and sign-off's routing, drc, lvs and frozen checks on scratch configurations
     - not run
     - not run
     - not run
     - fill only, no routing
     - 0 (router and deck)
     - unchanged
     - 6bc2524
   * - :doc:`28_extraction_with_fill`
     - both
     - which extraction counts fill, on one tile net and both levels; the own extraction with grounded fill
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - b3701e5
   * - :doc:`29_timing_with_fill`
     - both
     - own timing of both levels and flat on trial fills with grounded fill, margin against added capacitance, models with fill
     - own: tile +0.103, flat +0.103 (trial fill)
     - not run
     - own: tile +0.058, flat +0.078
     - not run
     - not run
     - unchanged
     - b3701e5
   * - :doc:`30_revision_1_2`
     - vpa_top
     - release 1.2 revision in metal on the routed release 1.1 top, changed points from the equivalence checker; frozen, equiv and gatesim on a scratch configuration
     - not run
     - not run
     - not run
     - incremental route of 4 nets
     - 0 (router)
     - unchanged
     - faba11b
   * - :doc:`31_release_1_2`
     - both
     - release 1.2: make signoff from a clean checkout with both whole runs SIGNOFF PASS and both frozen checks, own checks, hand-off, signoff run --release on both, the kit's density deck
     - tile +0.375, top +0.883; own with fill grounded: tile +0.101, flat +0.101
     - 0
     - tile +0.091, top +0.086; own with fill grounded: flat +0.083
     - fill and revision only, 14 nets routed again at the top
     - 0 (router and deck)
     - tile 206,589 (57.2%); top 675,675 (53.3%)
     - 21f87e5
   * - :doc:`32_library_baseline`
     - both
     - release 1.2 as released, signed off on scratch configurations with the kit's Liberty at every corner
     - tile +0.168, top +0.821
     - 0
     - tile +0.059, top +0.076
     - unchanged
     - 0 (deck)
     - unchanged
     - e84565b
   * - :doc:`33_tile_margin`
     - vpa_tile
     - the tile built again with control copies, a synthesis derate, a clock entry buffer and spares, in release 1.2's outline; three variants filled and timed with the fill grounded
     - +0.529; own with fill grounded +0.433
     - 0
     - +0.081; own with fill grounded +0.083
     - 1 track
     - 0 (router and deck)
     - 212,005 (58.7%)
     - 6e98fb9
   * - :doc:`34_revision_1_3`
     - vpa_top
     - release 1.3 revision in metal on the routed release 1.2 top, changed points from the equivalence checker, then the top filled again
     - +0.646
     - 0
     - +0.076
     - incremental route of 2 nets
     - 0 (router and deck)
     - unchanged
     - 6e98fb9
   * - :doc:`35_release_1_3`
     - both
     - release 1.3: make signoff from a clean checkout with both whole runs SIGNOFF PASS, both frozen checks and the record, own checks, hand-off, the tile comparisons, signoff run --release on both, the kit's density deck
     - tile +0.529, top +0.646; own with fill grounded: tile +0.433, flat +0.433
     - 0
     - tile +0.081, top +0.076; own with fill grounded: flat +0.083
     - tile 1 track at global route; 2 nets routed again at the top
     - 0 (router and deck)
     - tile 212,005 (58.7%); top 675,675 (53.3%)
     - 6e98fb9
   * - :doc:`36_spares_1_4`
     - vpa_top
     - release 1.4 in metal through the top's spare cells on the routed release 1.3 top: request fields released from reset, KBUSY from two spare multiplexers, REVISION 0x0104; filled again; reset-domain check and bench checks failing on release 1.3
     - +0.645
     - 0
     - +0.076
     - incremental route of 31 nets
     - 0 (router and deck)
     - unchanged
     - 734ab5a
   * - :doc:`37_release_1_4`
     - both
     - release 1.4: make signoff from a clean checkout with both whole runs SIGNOFF PASS, the top's frozen check and goals, the record, own checks 12 of 12, hand-off, signoff run --release and --record on both, the kit's density deck on the top
     - tile +0.529, top +0.645; own with fill grounded: tile +0.433, flat +0.433
     - 0
     - tile +0.081, top +0.076; own with fill grounded: flat +0.083
     - 31 nets routed again at the top
     - 0 (router and deck)
     - tile 212,005 (58.7%); top 675,675 (53.3%)
     - 734ab5a
   * - :doc:`38_power_baseline`
     - both
     - release 1.4's layouts on the power window: sign-off's power check alone with release 1.5's window in the bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - 113c065
   * - :doc:`39_clock_trees_1_5`
     - both
     - clock tree trials at the tree stage on fixed placements, priced with the window's activity, and the held fields
     - tile +0.560 in sign-off with the chosen tree
     - 0
     - tile +0.097
     - not judged
     - 0 (router)
     - tile 213,341 (59.0%)
     - 113c065
   * - :doc:`40_release_1_5`
     - both
     - release 1.5: make signoff from a clean checkout with both whole runs SIGNOFF PASS, the power goal at 59.73 mW, the frozen checks and the record, own checks 13 of 13, hand-off, signoff run --release and --record on both, the kit's extra rules on the whole tile and top
     - tile +0.560, top +0.733; own with fill grounded: tile +0.465, flat +0.500
     - 0
     - tile +0.097, top +0.087; own with fill grounded: flat +0.092
     - tile 3; top 392 over the adjusted capacity, with free tracks on every edge
     - 0 (router and deck)
     - tile 213,341 (59.0%); top 677,967 (53.4%)
     - d28ddf0
   * - :doc:`41_grade_baseline`
     - both
     - release 1.5's layouts timed at 6.666 ns: sign-off's timing group and the own timing with the fill grounded, before any change
     - at 6.666 ns: tile -0.184, top -0.101; own with fill grounded: tile -0.307, flat -0.334
     - not read
     - tile +0.098, top +0.087; own with fill grounded: flat +0.092
     - not run
     - not run
     - tile 213,341 (59.0%); top 677,967 (53.4%)
     - 02761c7
   * - :doc:`42_layouts_1_6`
     - both
     - release 1.6 laid out at 6.666 ns: reset copies with trees of their own, tie cells split among their loads, the top's repair at a higher price of area, judged at both periods on sign-off's timing group and the own timing with fill and its margin
     - layout e at 6.666 ns: tile +0.289, top +0.378; own with fill grounded: tile +0.219, flat +0.301, at 10% more capacitance +0.084 and +0.118
     - 0
     - tile +0.098, top +0.082
     - not judged
     - 0 (router)
     - tile 218,775 (60.5%); top 676,720 (53.4%)
     - 461d243
   * - :doc:`43_release_1_6`
     - both
     - release 1.6: make signoff in a clean clone, SIGNOFF PASS with the release bars on both levels in both grades, the frozen checks, goals, levels and record, then the own clock check failing on a skew of 0.625 ns without fill; hand-off with both grades, the kit's extra rules on the whole tile and top
     - at 7.5 ns: tile +0.731, top +1.212; at 6.666 ns: tile +0.289, top +0.378; own with fill grounded at 6.666 ns: tile +0.219, flat +0.301
     - 0
     - tile +0.098, top +0.082; own with fill grounded: flat +0.082
     - not judged
     - 0 (router and deck)
     - tile 218,775 (60.5%); top 676,720 (53.4%)
     - 8b8bc1f
   * - :doc:`44_clock_balance_1_6`
     - both
     - release 1.6 with the top's clock balance on the global routes kept on one aim and the top laid out again: make signoff in a clean clone, SIGNOFF PASS with the release bars on both levels in both grades and every own check passing, skew 0.554 ns; hand-off with both grades, the kit's extra rules, density and a stricter antenna deck on the top
     - at 7.5 ns: tile +0.731, top +1.248; at 6.666 ns: tile +0.289, top +0.414; own with fill grounded at 6.666 ns: tile +0.219, flat +0.302
     - 0
     - tile +0.098, top +0.072; own with fill grounded: flat +0.084
     - not judged
     - 0 (router and deck)
     - tile 218,775 (60.5%); top 652,484 (52.5%)
     - 7d20c45
   * - :doc:`45_area_baseline_1_7`
     - both
     - release 1.6's layouts read again
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 1.6 by class at each stage: tile 218,775 (60.5%); top 652,484 (52.5%)
     - 94e520d
   * - :doc:`46_release_1_7`
     - both
     - release 1.7 for area: the ALU and write-back on a prefix test of their saturation, the top's repair margin, tie groups and tiles in the balance on the global routes, the tile's Metal3 fill in two passes; SIGNOFF PASS on both levels in both grades, the own checks passing but for utilization
     - at 7.5 ns: tile +0.728, top +0.912; at 6.666 ns: tile +0.444, top +0.078; own with fill grounded at 6.666 ns: tile +0.372, flat +0.010
     - 0
     - tile +0.086, top +0.087; own with fill grounded: flat +0.088
     - not judged
     - 0 (router and deck)
     - tile 213,089 (58.95%); top 645,222 (52.19%)
     - f244aac
   * - :doc:`47_release_1_8`
     - both
     - release 1.8: the CNN sum in every PE, both levels laid out again, the top's sizing stage after routing; SIGNOFF PASS on both levels in both grades, the own checks passing but for utilization and the tile's Metal3 density alone
     - at 7.5 ns: tile +0.858, top +0.948; at 6.666 ns: tile +0.417, top +0.114; own with fill grounded at 6.666 ns: tile +0.324, flat +0.044
     - 0
     - tile +0.077, top +0.063; own with fill grounded: flat +0.063
     - not judged
     - 0 (router and deck)
     - tile 224,824 (62.20%); top 652,974 (52.48%)
     - 262d646
   * - :doc:`48_tile_metal3_fill`
     - both
     - release 1.8's tile filled again, its Metal3 in polygons (36.32% against the kit's 35%); SIGNOFF PASS on both levels in both grades with the release bars, the own checks passing but for utilization
     - as run 47; own with fill grounded at 6.666 ns: tile +0.314, flat +0.048
     - 0
     - as run 47; own with fill grounded: tile +0.080, flat +0.063
     - not judged
     - 0 (router and deck)
     - as run 47
     - 37ce32c
