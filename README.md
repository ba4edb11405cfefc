# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed release 1.5 top, fill not drawn](runs/vpa_top.png)

## Release 1.5

This is release 1.5 of Kinghorn-VPA, a power recovery. Both levels are laid out again from release 1.5's sources, the tile in release 1.2's outline with its pins and pin order, and the top in its outline with release 1.4's pins, each with its spare cells, and with clock trees built for power (L1). Registers that the power window shows clocked while they hold their value now load only when it changes: the tile's op fields that a kernel keeps, and the high bits of the top's micro-operation delay line and weight feed. Their state is release 1.4's in every cycle, and the equivalence checker proves the tile and the top's two changed units equal to release 1.4's at every output in every cycle from reset (`make changes-1.5`). Power is now measured on a fixed window of the workload run, three 64-block strips convolved, drained and loaded in turn (L2), and the integration notes give it split into its parts, idle and in scan shift (L3). The top's whole DRC with the kit's extra rules (L4) and an own check of the grid's current density (L5) are added. REVISION reads 0x00000105.

On the window the block takes 59.73 mW against release 1.4's 66.98 mW, 10.8% less, which meets the release's goal of at most 60.28 mW. The clock trees and gates take 14.2 mW where they took 19.0 mW, and the registers 23.7 mW where they took 26.6 mW (run 40).

Release 1.5 is commit d28ddf0. From a clean checkout of it, `make signoff` built releases 1.0 to 1.4 (every layout byte for byte as released), built release 1.5's tile and top with their fill, compared both releases, and gave SIGNOFF PASS on `vpa_tile` (30 checks, the record included) and `vpa_top` (32 checks, the frozen check, the power goal and the record included). The own checks passed, 13 of 13 (run 40), and `signoff/pending` and `signoff/model_misses` list nothing. The figures below come from that run unless another is named.

Which figures include fill: sign-off's extraction leaves fill shapes out, so sign-off's timing, power and IR figures are without fill, except that the top's sign-off times the tiles through the tile's models written with fill. The own checks `make own-fill-timing`, `make fill-margin` and the hand-off's models and SPEF files repeat sign-off's extraction with every fill shape as grounded metal, an upper bound for floating fill. `make own-flat-timing` and the clock checks are without fill.

The hand-off views are built by `make handoff` into `build/handoff/` and read back there. The integration notes for the SoC are in [doc/integration.rst](doc/integration.rst).

| target | limit | measured | source |
|---|---|---|---|
| power on the window, typical corner, without fill | at most 60.28 mW, 10% under release 1.4's 66.98 mW | 59.73 mW for the block, each tile 5.447 mW, idle 10.09 mW, scan shift estimated at 106.7 mW | run 40 |
| compute clock, slow corner, 5% OCV | 7.5 ns | sign-off on the kit's library and LEF files, without fill: tile WNS +0.560 ns, top +0.733 ns. With the fill grounded: tile +0.465 ns, top and flat +0.500 ns. At 10% more wire capacitance tile +0.323 ns, top and flat +0.081 ns, lasting to about 32% (tile) and about 12.0% (top and flat) | run 40 |
| hold, fast corner | 0 ns | sign-off, without fill: tile +0.097 ns, top +0.087 ns. With fill grounded: tile +0.091 ns, top and flat +0.092 ns | run 40 |
| shift mode | setup and hold positive | with fill grounded: setup +2.717 ns at the top and flat, hold as in the functional mode | run 40 |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`), KCYCLES as the interface defines it | run 40, workload run |
| LOAD and DRAIN rates | one word per cycle | 1.000 and 1.000 words per cycle, alone with the partner ready | run 40, workload run |
| cells | about 98,000 | release 1.5: tile 12,655 at synthesis and 15,069 routed, the top's own 15,881 at synthesis and 32,758 routed, six tiles and the top 123,172 routed (fill and antenna diodes apart) | run 40 |
| insertion delay, with OCV | 4.6 ns | 3.180 ns from the clk pin to any flop, tiles included, without fill, and 3.286 ns with the fill grounded | run 40, own clock check, hand-off |
| skew, with OCV | 0.6 ns | 0.535 ns over the whole domain, without fill, and 0.570 ns with the fill grounded | run 40, own clock check, hand-off |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 59.0%, 2.115:1 (420.00 x 888.30 um, 373,086 um2, release 1.2's outline) | run 40, own floorplan check |
| top utilization, aspect | 52%, about 1.5:1 | 53.4% of the top's own area, 1.49:1 (2747.04 x 1844.64 um, 5,067,300 um2) | run 40, own floorplan check |
| channels | 20 um | 19.68 um | run 20, floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | run 20, floorplan check |
| hold buffers | under 8% of cell area | tile 0.36%, top 4.43% | run 40, own hold-share check |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.026%, top 0.147% (VDD) on the window, both levels added 0.174% | run 40, own IR check |
| grid current density | the kit's DC limits | worst ratio to the limit 0.079 in the tile and 0.120 at the top, on Metal1 rails | run 40, own check |
| density | the kit's rules, global and per 800 um window | every filled layer within its range at both levels, globally and in every window: the tile's metal layers at 35.54% (Metal3) to 39.48% (Metal5), the top's at 37.86% (Metal5) to 43.17% (Metal3) and TopMetal1 at 44.05%, TopMetal2 empty for the SoC | run 40, own density check |
| TopMetal2 | none | none in either GDS | run 40, own check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | run 40, own scan check |
| coverage | 90% of lines and branches | tile 99.4% and 98.9%, top 99.8% and 99.6% | run 40 |
| mutants | 26 of 30 and 14 of 20 in control | tile 29 and 18, top 27 and 20 | run 40 |

Closed at this release:
- L1: both levels' clock trees are built for power and their plan is derived in the specification, section Clock trees: the tile's aims at 0.3 ns with 2x and 4x buffers, the top's keeps 0.1 ns with 4x and 8x buffers in clusters of up to 200 um and is balanced again on the global routes, and the held fields stop the clocks of registers that hold their value (runs 39 and 40).
- L2: both levels' power is sign-off's on the window between `window_from_ns` and `window_to_ns`, which the bench patch `eco/r1.5/03_bench_power_window.patch` prints, and release 1.4's layouts were measured on it first (run 38).
- L3: the integration notes give the block's power on the window, idle and in scan shift, split into tiles, SRAMs, clock tree, registers and the rest, with what each figure leaves out (`make power-figures`).
- L4: `make drc-extra-rules` runs the kit's 862 extra rules on the whole filled tile and top, in runs of their own: no marker on release 1.4's top (23 minutes) and none on release 1.5's tile (152 s) and top (25 minutes).
- L5: `make own-current-density` holds every segment and via of both grids to the kit's limit at the window's current, and fails on a rail and a via over their limits and on a segment off its net (`make own-current-density-fails`).

Open, and listed here as weaknesses:
- The skew over the domain, 0.570 ns with the fill grounded, leaves little of the specification's 0.6 ns, because the insertion is 3.180 ns and the derates take a tenth of it. The balance on the global routes rests on arrivals that follow sign-off's with a correlation of 0.976, and no step balances the routed tree on sign-off's own extraction.
- The top's recovery paths of the compute reset are its worst setup paths with the fill grounded, and at 10% more wire capacitance they keep +0.081 ns.
- Fill is timed as grounded metal, the upper bound. Floating fill's real effect and crosstalk through it are not analysed.
- One tie cell at the top drives the reset pins of 651 flip-flops without reset through 204 buffers, up to 20 deep, which the layout's repairs inserted (1,965 um2, 0.29% of the top's cell area, no switching power). Release 1.4 had 200 (run 40).
- The tile's utilization is 59.0% against the specification's 58%, since release 1.3's copies, hold repair and spares came into release 1.2's outline and release 1.5's tree has 85 cells more.
- The scan shift power is an estimate from a toggle rule, not from patterns.
- The bench's checks that look inside the design run only in `make bench-probes`, since sign-off builds the bench without them. Zero-delay simulation cannot show a partial asynchronous clear. The STATUS sweeps do not cover a LOAD or DRAIN beside a kernel, QUEUED while another operation waits, or stalled streams (run 36).
- The reset-domain check recognizes synchronizers by their structure, sees nothing inside the tiles and SRAMs, and stops at a clock multiplexer. It allows the read response (`u_config.rdata`, `u_config.error`), because the bridge then answers with an error (run 36).
- After power-up the bridge's request fields are unknown until the first APB access (run 36).
- Six mutants survive while the bars pass (G2): sign-off's mutant runs read the RTL without assertions and simulate a flattened netlist (run 24). Five are release 1.4's. The sixth is new in release 1.5's weight feed: one held bit of stage 2 read as 0 in the compare that loads the held bits, which the workload never meets with that bit falling alone. The bench is locked, so the better test stands beside it: the comparison of release 1.5 against 1.4 refutes that mutant at `weight[76]` (`make changes-1.5-fails`, run 40).
- The top uses 53.4% of its own area against the specification's 52%, since the outline was frozen before the result output grew (runs 20 and 24).
- The top's west side strip is 70 um, not the plan's 40 um, because tile 0's west inputs and the pixel stream share it (run 04).
- The RTL checks are not full proofs: some compare points of both levels rest on random cycles, and the equivalence checks pass in function mode (scan_en and test_mode at 0, scan outputs not compared). The top's comparison of both releases is made unit by unit, since the whole top did not finish within the checker's budget.
- The APB bridge starts a transfer on `apb_sel` and leaves `apb_enable` unread, so it relies on the master keeping to the APB protocol.
- The simulator that runs the bench at sign-off does not always evaluate a netlist's gates again when a class writes an interface member that they read (run 13). The bench's top module therefore copies every design input from the interface.
- The stream rates are checked only with no kernel running, since the interface does not say which bank cycles a kernel holds (run 17).
- `make fill-keepout` still reads release 1.1's layouts for its timing without fill, and the keep-out lists of later releases stay empty (runs 35 and 37).

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks: the release's sources, sign-off's lock, design, bench, coverage and mutants groups on both levels, the bench's checks inside the design on release 1.5 and failing on release 1.3, the tile through placement with its flow and floorplan checks and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make release-1.0` to `make release-1.5` | each release's layouts from committed files: release 1.0 in `build/tile` and `build/top`, release 1.1's ECO in `build/top_eco`, release 1.2 in `build/tile_fill` and `build/top_fill`, release 1.3 in `build/tile13_fill` and `build/top13_fill`, release 1.4 in `build/top14_fill`, release 1.5 in `build/tile15_fill` and `build/top15_fill` |
| `make tile-1.5`, `make top-1.5`, `make fill-tile-1.5`, `make fill-top-1.5` | release 1.5's tile and top from synthesis to GDS and views, and their fill |
| `make changes-1.5`, `make changes-1.5-fails` | release 1.5 against release 1.4 at every output in every cycle from reset, the tile whole and the top's changed units, and the comparison failing on a weight feed that holds bits which change |
| `make release-source`, `make release-source RELEASE=r1.4` | the release 1.5 sources in `build/r1.5` (the patches of `eco/r1.1` to `eco/r1.5`), and those of an earlier release in its own folder. `RELEASE=r1.4-window` gives release 1.4 with release 1.5's power window for the baseline |
| `make power-figures`, `make tree-power` | the block's power on the window split into its parts, idle and in scan shift, and each level's clock tree priced at its tree stage |
| `make drc-extra-rules` | the kit's extra DRC rules on the whole filled tile and top, each in a run of its own |
| `make pin-table-1.5` | the table of release 1.4's top pins that release 1.5's pin stage reads |
| `make bench-probes`, `make bench-probes-r1.3`, `make reset-domains-r1.3` | the bench's checks inside the design on release 1.5's RTL, the same runs failing on release 1.3's, and the reset-domain check failing on release 1.3's top |
| `make fill-parasitics`, `make own-fill-timing`, `make fill-margin`, `make fill-views`, `make fill-models` | the extraction of both filled levels with the fill grounded, their timing and the flat timing on it, the margin against added wire capacitance, the timing models with fill and their comparison with the layouts |
| `make own-checks`, `make own-checks-fail` | the project's own checks beside sign-off, and each one failing on a bad input |
| `make signoff` | every level from a clean checkout to GDS: releases 1.0 to 1.4, the failures of releases 1.3's checks, release 1.5's tile, its sign-off, the top and the comparison of both releases, the fills, the top's sign-off, the own checks and the power figures |
| `make handoff` | the hand-off views of both filled levels in `build/handoff/`: GDS, LEF, Liberty at each corner written with the fill, netlist, SPEF at each extraction corner with the fill grounded and standalone constraints for each mode, each read back and checked, with the reports in `build/handoff/reports/` |
| `signoff run signoff/vpa_tile.toml`, `signoff run signoff/vpa_top.toml` | one level's whole sign-off run of release 1.5 (the configurations of releases 1.1 to 1.4 are in `signoff/r1.1/` to `signoff/r1.4/`, and the power baseline's in `signoff/r1.4/`) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. The extraction with fill runs in OpenROAD, and the fill and GDS steps in KLayout. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, clock trees, power and fill
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/integration.rst](doc/integration.rst): integration notes for the SoC: views, outline, pins, power, current density, fill and density, clocks, resets, scan, budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
