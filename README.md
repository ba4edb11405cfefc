# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed release 1.6 top, fill not drawn](runs/vpa_top.png)

## Release 1.6

This is release 1.6 of Kinghorn-VPA, which adds a 150 MHz speed grade beside the 133 MHz part, from the same layouts, outlines and pins, with its function unchanged. Both levels are laid out again from release 1.6's sources at the grade's period of 6.666 ns, the tile in release 1.2's outline with its pins and pin order and the top in its outline with release 1.5's pins, each with its spare cells, and both are signed off at 6.666 ns and at the specification's 7.5 ns. The constraints take the grade's period from `CLK_PERIOD`, and the hand-off has constraints for each grade and mode. The compute reset's last stage is copied by region and by tile, each copy with a balanced tree of its own (M1), tie cells are split among their loads (M2), `make fill-keepout` is gone (M3), the grid is checked at the scan shift estimate's current (M4), and each level's configurations share one file of common settings (M5). The equivalence checker proves the tile and the top's own logic equal to release 1.5's at every output in every cycle after a reset of 10 cycles (`make changes-1.6`). REVISION reads 0x00000106.

Release 1.6 is commit 7d20c45. Its top is laid out again with a clock balance on the global routes that keeps one aim (run 44), since the first layout of release 1.6 missed the skew target (run 43). In a clean clone with an empty build, the layouts of releases 1.0 to 1.6 were built at commit 4b64ad7, every DEF and GDS of releases 1.5 and 1.6 byte for byte as in the working build, and `make signoff` then ran at commit 7d20c45, which changes no layout input. It gave SIGNOFF PASS with the release bars on `vpa_tile` and `vpa_tile.150` (30 checks each, the record included) and on `vpa_top` and `vpa_top.150` (32 checks each, the frozen check against release 1.5's top, the goals, the levels and the record included), and every own check passed: 14 of 14 at 7.5 ns and 4 of 4 in the grade's folder. `make fill-margin fill-margin-150` and `make handoff` passed in the same build. Nothing is pending, and `signoff/model_misses` lists nothing. The figures below come from that run (run 44) unless another is named. The commits after 7d20c45 change only the records and the documents.

On the window at 133 MHz the block takes 59.79 mW, under the release's goal of 61.52 mW (3% above release 1.5's 59.73 mW), and 67.18 mW at 150 MHz.

Which figures include fill: sign-off's extraction leaves fill shapes out, so sign-off's timing, power and IR figures are without fill, except that the top's sign-off times the tiles through the tile's models written with fill. The own checks `make own-fill-timing`, `make fill-margin` and the hand-off's models and SPEF files repeat sign-off's extraction with every fill shape as grounded metal, an upper bound for floating fill. `make own-flat-timing` and the clock checks are without fill.

The hand-off views are built by `make handoff` into `build/handoff/` and read back there. The integration notes for the SoC are in [doc/integration.rst](doc/integration.rst).

| target | limit | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.5 ns, and 6.666 ns in the 150 MHz grade | sign-off without fill: tile +0.731 and +0.289 ns, top +1.248 and +0.414 ns. With the fill grounded: tile +0.702 and +0.219 ns, top +1.220 and +0.386 ns, flat +1.136 and +0.302 ns. At 10% more wire capacitance: tile +0.568 and +0.084 ns, flat +0.952 and +0.118 ns, lasting to about 52% and 15.8% (tile) and about 63% and 16.6% (flat) | run 44 |
| hold, fast corner | 0 ns | sign-off, without fill: tile +0.098 ns, top +0.072 ns. With fill grounded: tile +0.096 ns, top and flat +0.084 ns | run 44 |
| shift mode | setup and hold positive | with fill grounded: setup +2.653 ns at the top and flat (+1.819 ns with the grade's bound on the crossings), hold as in the functional mode | run 44 |
| power on the window, typical corner, without fill | at most 61.52 mW at 133 MHz | 59.79 mW for the block at 133 MHz, each tile 5.411 mW, idle 9.59 mW. 67.18 mW at 150 MHz, each tile 6.092 mW, idle 10.77 mW. Scan shift estimated at 111.4 mW | run 44 |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`), KCYCLES as the interface defines it, in both grades | run 44, workload run |
| LOAD and DRAIN rates | one word per cycle | 1.000 and 1.000 words per cycle, alone with the partner ready | run 44, workload run |
| cells | about 98,000 | release 1.6: tile 13,028 at synthesis and 15,395 routed, the top's own 15,927 at synthesis and 29,077 routed, six tiles and the top 121,447 routed (fill and antenna diodes apart) | run 44 |
| insertion delay, with OCV | 4.6 ns | 2.981 ns from the clk pin to any flop, tiles included, without fill, and 3.032 ns with the fill grounded | run 44, own clock check, hand-off |
| skew, with OCV | 0.6 ns | 0.554 ns over the whole domain without fill, on sign-off's extraction of the top, and 0.577 ns with the fill grounded | run 44, own clock check, hand-off |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 60.5%, 2.115:1 (420.00 x 888.30 um, 373,086 um2, release 1.2's outline) | run 44, own floorplan check |
| top utilization, aspect | 52%, about 1.5:1 | 52.5% of the top's own area, 1.49:1 (2747.04 x 1844.64 um, 5,067,300 um2) | run 44, own floorplan check |
| channels | 20 um | 19.68 um | run 20, floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | run 20, floorplan check |
| hold buffers | under 8% of cell area | tile 0.36%, top 3.85% | run 44, own hold-share check |
| static IR drop | 3% per rail (tile 1%, top 2%) | on the window at 133 MHz: tile 0.014%, top 0.166% (VDD), both levels added 0.180%. At 150 MHz: tile 0.016%, top 0.186%. In scan shift, estimated: tile 0.114%, top 0.116% (VDD) | run 44, own IR check, `make shift-grid` |
| grid current density | the kit's DC limits | worst ratio to the limit 0.042 in the tile and 0.127 at the top on the window at 133 MHz, 0.074 and 0.022 in scan shift | run 44, own check, `make shift-grid` |
| density | the kit's rules, global and per 800 um window | every filled layer within its range at both levels, globally and in every window: the tile's metal layers at 35.39% (Metal3) to 39.74% (Metal5), the top's at 37.55% (Metal5) to 43.26% (Metal3) and TopMetal1 at 44.52%, TopMetal2 empty for the SoC | run 44, own density check |
| TopMetal2 | none | none in either GDS | run 44, own check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | run 44, own scan check |
| coverage | 90% of lines and branches | tile 99.4% and 98.9%, top 99.8% and 99.6% | run 44 |
| mutants | 26 of 30 and 14 of 20 in control | tile 29 and 18, top 27 and 19 | run 44 |

Closed at this release:
- The 150 MHz grade: both levels closed at 6.666 ns, with SIGNOFF PASS at 6.666 ns and at 7.5 ns from the same layouts and every own check passing in both grades, with the constraints, budgets and clock plan of the grade in the specification, section Speed grades, and in the integration notes (runs 41 to 44). The whole bench passes at 6.666 ns on the RTL (`make bench-150`), and the power check runs the workload at 6.666 ns on the netlist.
- M1: the compute reset's last stage is copied for the control units, the kernel pipe, the halo feeder, the weight feed, the result output, each bank and each tile, all loaded from the stage before, with an assertion that they agree. Each copy and the tile's `rst_n` get a balanced tree of their own. The reset's recovery is no longer the worst class of either level (run 42).
- M2: tie cells are held through the global placement and split by position into groups of at most 8 loads and 40 um across, and `make own-tie-cells` holds every tie cell to the fanout limit within 60 um of its loads with no buffer on a constant net, failing on release 1.5's top (`make own-tie-cells-fails`).
- M3: `make fill-keepout` and the timing of release 1.1 that only it read are removed. The keep-out lists are kept by hand and stay empty, as the integration notes say.
- M4: `make shift-grid` gives each level's IR drop and the grid's worst current-density ratio at the scan shift estimate's current, against each level's share and the kit's limits, and fails on a tile over its share (`make shift-grid-fails`).
- M5: release 1.6's configurations of each level include one file of common settings and hold 10 to 20 lines each.
- The skew over the `clk` domain: the first layout of release 1.6 missed it (0.625 ns without fill, run 43), because the top's balance on the global routes took the latest sink of each round as its aim, and after its first round one clock gate's registers had moved 0.37 ns later. The balance now keeps the latest sink of its first round as its aim and takes out a buffer that took a leaf past it (`flow/r1.6/route_balance.tcl`): 784 balance buffers where there were 2,672, skew 0.554 ns without fill and 0.577 ns with the fill grounded, and the block's power at 133 MHz 59.79 mW where it was 61.31 mW (run 44).

Open, and listed here as weaknesses:
- The skew keeps 46 ps to the specification's 0.6 ns without fill and 23 ps with the fill grounded. At the layout tool's estimate the top's latest sink is a kernel pipe clock gate on a leaf net of about 530 um, whose delay rose by about 0.24 ns once its global route was made again, for a reason not followed further (run 44).
- In the 150 MHz grade the margins at 10% more wire capacitance are thin: +0.084 ns in the tile, on the op wavefront's input to the held fields' clock gate, and +0.118 ns flat, lasting to 15.8% and 16.6%.
- The tile's utilization is 60.5% against the specification's 58%: its synthesis for 6.666 ns has 373 cells more than release 1.5's in release 1.2's outline.
- Fill is timed as grounded metal, the upper bound. Floating fill's real effect and crosstalk through it are not analysed.
- The scan shift power and the grid's figures in scan shift are estimates from a toggle rule, not from patterns, on the layout tool's own source model of the grid.
- The comparison of releases 1.5 and 1.6 starts after a reset of 10 cycles and does not compare what happens while the reset is held, and it compares the top as a shell whose other units are black boxes.
- Seven mutants survive while the bars pass (G2): sign-off's mutant runs read the RTL without assertions and simulate a flattened netlist (run 24). Six are release 1.5's. The seventh is new in release 1.6's top: the weight feed's reset copy held at 1, which the bench does not see. The bench is locked, so the better test stands beside it: the comparison with release 1.5 refutes that mutant (`make changes-1.6-fails`, runs 43 and 44).
- The bench's checks that look inside the design run only in `make bench-probes`, since sign-off builds the bench without them. Zero-delay simulation cannot show a partial asynchronous clear. The STATUS sweeps do not cover a LOAD or DRAIN beside a kernel, QUEUED while another operation waits, or stalled streams (run 36).
- The reset-domain check recognizes synchronizers by their structure, sees nothing inside the tiles and SRAMs, and stops at a clock multiplexer. It allows the read response (`u_config.rdata`, `u_config.error`), because the bridge then answers with an error (run 36).
- After power-up the bridge's request fields are unknown until the first APB access (run 36).
- The top uses 52.5% of its own area against the specification's 52% (run 44), in an outline frozen before the result output grew (runs 20 and 24).
- The top's west side strip is 70 um, not the plan's 40 um, because tile 0's west inputs and the pixel stream share it (run 04).
- The RTL checks are not full proofs: some compare points of both levels rest on random cycles, and the equivalence checks pass in function mode (scan_en and test_mode at 0, scan outputs not compared).
- The APB bridge starts a transfer on `apb_sel` and leaves `apb_enable` unread, so it relies on the master keeping to the APB protocol.
- The simulator that runs the bench at sign-off does not always evaluate a netlist's gates again when a class writes an interface member that they read (run 13). The bench's top module therefore copies every design input from the interface.
- The stream rates are checked only with no kernel running, since the interface does not say which bank cycles a kernel holds (run 17).

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks: the release's sources, sign-off's lock, design, bench, coverage and mutants groups on both levels, the bench's checks inside the design on release 1.6 and failing on release 1.3, the tile through placement with its flow and floorplan checks and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make release-1.0` to `make release-1.6` | each release's layouts from committed files: release 1.0 in `build/tile` and `build/top`, release 1.1's ECO in `build/top_eco`, release 1.2 in `build/tile_fill` and `build/top_fill`, release 1.3 in `build/tile13_fill` and `build/top13_fill`, release 1.4 in `build/top14_fill`, release 1.5 in `build/tile15_fill` and `build/top15_fill`, release 1.6 in `build/tile16_fill` and `build/top16_fill` |
| `make tile-1.6`, `make top-1.6`, `make fill-tile-1.6`, `make fill-top-1.6` | release 1.6's tile and top at 6.666 ns from synthesis to GDS and views, and their fill (`tile-1.5` and the rest build release 1.5 alike) |
| `make changes-1.6`, `make changes-1.6-fails` | release 1.6 against release 1.5 at every output in every cycle after a reset of 10 cycles, the tile whole and the top as a shell with its other units as black boxes, and the comparison failing on three bad reset copies (`make changes-1.5` compares release 1.5 with 1.4) |
| `make release-source`, `make release-source RELEASE=r1.5` | the release 1.6 sources in `build/r1.6` (the patches of `eco/r1.1` to `eco/r1.6`), and those of an earlier release in its own folder. `RELEASE=r1.4-window` gives release 1.4 with release 1.5's power window |
| `make bench-150` | every bench run on release 1.6's RTL at 6.666 ns |
| `make power-figures`, `make power-figures-150`, `make tree-power`, `make shift-grid` | the block's power on the window at 133 and at 150 MHz split into its parts, idle and in scan shift, each level's clock tree priced at its tree stage, and the grid's IR drop and current density at the scan shift estimate's current |
| `make drc-extra-rules` | the kit's extra DRC rules on the whole filled tile and top, each in a run of its own |
| `make pin-table-1.6` | the table of release 1.5's top pins that release 1.6's pin stage reads |
| `make bench-probes`, `make bench-probes-r1.3`, `make reset-domains-r1.3` | the bench's checks inside the design on release 1.6's RTL, the same runs failing on release 1.3's, and the reset-domain check failing on release 1.3's top |
| `make fill-parasitics`, `make own-fill-timing`, `make fill-margin`, `make fill-margin-150`, `make fill-views`, `make fill-models` | the extraction of both filled levels with the fill grounded, their timing and the flat timing on it, the margin against added wire capacitance at 7.5 and 6.666 ns, the timing models with fill and their comparison with the layouts |
| `make own-checks`, `make own-checks-150`, `make own-checks-fail` | the project's own checks beside sign-off, the timing and clock ones again at 6.666 ns in `build/checks150`, and each one failing on a bad input |
| `make signoff` | every level from a clean checkout to GDS: releases 1.0 to 1.5, the failures of release 1.3's checks, the bench at 6.666 ns, release 1.6's tile and its sign-off at both periods, the top and the comparison of both releases, the fills, the top's sign-off at both periods, each with the release bars, the own checks at both periods and the power figures of both grades |
| `make handoff` | the hand-off views of both filled levels in `build/handoff/`: GDS, LEF, Liberty at each corner written with the fill, netlist, SPEF at each extraction corner with the fill grounded and standalone constraints for each grade and mode, each read back and checked, and the models compared with the layouts at both periods, with the reports in `build/handoff/reports/` |
| `signoff run signoff/vpa_tile.toml`, `signoff run signoff/vpa_tile.150.toml`, and the same for `vpa_top` | one level's whole sign-off run of release 1.6 at 7.5 ns or at 6.666 ns (each level's settings in `signoff/LEVEL.common.toml`). The configurations of releases 1.1 to 1.5 are in `signoff/r1.1/` to `signoff/r1.5/`, with release 1.5's baseline in the grade in `signoff/r1.5/` |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. The extraction with fill runs in OpenROAD, and the fill and GDS steps in KLayout. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, clock trees, speed grades, power and fill
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/integration.rst](doc/integration.rst): integration notes for the SoC: speed grades, views, outline, pins, power, current density, fill and density, clocks, resets, scan, budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
