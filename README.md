# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed release 1.7 top, fill not drawn](runs/vpa_top.png)

## Release 1.7

This is release 1.7 of Kinghorn-VPA, which lays both levels out again for area in the same outlines and pins, the tile in release 1.2's outline with its pins and pin order and the top in its outline with release 1.6's pins, keeps both speed grades, and signs both off at 7.5 ns and at the 150 MHz grade's 6.666 ns. The ALU and the write-back test a saturating shift on a prefix of the bits that differ from the sign in place of wide shifts, and the ALU adds and subtracts on one adder (`eco/r1.7/03_unit_area.patch`). The top repairs setup on the global routes to 0.3 ns in place of 0.9 ns, groups its tie loads over up to 90 um, and its balance on the global routes takes the tiles' pins among its leaves. The floorplan check now holds each level to at most the specification's utilization, `make signoff` builds only what the current release's checks read (`make releases` builds every release), and a clean build prints no traceback. The equivalence checker proves the tile equal to release 1.6's at every output in every cycle after a reset, and the top's own logic as a shell with its other units as black boxes (`make changes-1.7`). REVISION reads 0x00000107.

Release 1.7's layouts come from commit f244aac, and the commits after it change only the records and the documents. In a clean clone with an empty build, `make signoff` ran at commit c795dc4, whose `runs/signoff.csv` was brought to 2c1eeac, which adds the top's record in the grade, before the top's runs, in 65 minutes: SIGNOFF PASS with the release bars on `vpa_tile` and `vpa_tile.150` (30 checks each, the record included) and on `vpa_top` and `vpa_top.150` (32 checks each, the frozen check against release 1.6's top, the goals, the levels and the record included), every layout byte for byte as in the working build. The own checks passed 4 of 4 in the grade's folder and 13 of 14 at 7.5 ns: the floorplan check fails on utilization at both levels (58.95% in the tile and 52.19% at the top against 58% and 52%), which `signoff/pending` lists, so `make signoff` ends failing there, after every figure is made. Release 1.7 is therefore signed off by sign-off at both levels in both grades but not on the specification's utilization. `make fill-margin fill-margin-150` and `make handoff` passed in the same build. In another clean clone `make releases` rebuilt releases 1.0 to 1.6 with every DEF and GDS as before (46 minutes). The figures below come from these runs (run 46) unless another is named.

On the window at 133 MHz the block takes 59.73 mW, under the release's goal of 60.38 mW (1% above release 1.6's 59.79 mW), and 67.13 mW at 150 MHz.

Which figures include fill: sign-off's extraction leaves fill shapes out, so sign-off's timing, power and IR figures are without fill, except that the top's sign-off times the tiles through the tile's models written with fill. The own checks `make own-fill-timing`, `make fill-margin` and the hand-off's models and SPEF files repeat sign-off's extraction with every fill shape as grounded metal, an upper bound for floating fill. `make own-flat-timing` and the clock checks are without fill.

The hand-off views are built by `make handoff` into `build/handoff/` and read back there. The integration notes for the SoC are in [doc/integration.rst](doc/integration.rst).

| target | limit | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.5 ns, and 6.666 ns in the 150 MHz grade | sign-off without fill: tile +0.728 and +0.444 ns, top +0.912 and +0.078 ns. With the fill grounded: tile +0.689 and +0.372 ns, top +0.912 and +0.078 ns, flat +0.844 and +0.010 ns. At 10% more wire capacitance: tile +0.598 and +0.214 ns, flat +0.674 and -0.160 ns, lasting to about 74% and 23% (tile) and about 39% and 0.6% (flat) | run 46 |
| hold, fast corner | 0 ns | sign-off, without fill: tile +0.086 ns, top +0.087 ns. With fill grounded: tile +0.097 ns, top and flat +0.088 ns | run 46 |
| shift mode | setup and hold positive | with fill grounded: setup +2.726 ns at the top and flat (+1.892 ns with the grade's bound on the crossings), hold as in the functional mode | run 46 |
| power on the window, typical corner, without fill | at most 60.38 mW at 133 MHz | 59.73 mW for the block at 133 MHz, each tile 5.402 mW, idle 9.84 mW. 67.13 mW at 150 MHz, each tile 6.080 mW, idle 11.05 mW. Scan shift estimated at 112.5 mW | run 46 |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`), KCYCLES as the interface defines it, in both grades | run 46, workload run |
| LOAD and DRAIN rates | one word per cycle | 1.000 and 1.000 words per cycle, alone with the partner ready | run 46, workload run |
| cells | about 98,000 | release 1.7: tile 12,249 at synthesis and 14,788 routed, the top's own 15,945 at synthesis and 28,431 routed, six tiles and the top 117,159 routed (fill and antenna diodes apart) | run 46 |
| insertion delay, with OCV | 4.6 ns | 3.359 ns from the clk pin to any flop, tiles included, without fill, and 3.473 ns with the fill grounded | run 46, own clock check, hand-off |
| skew, with OCV | 0.6 ns | 0.532 ns over the whole domain without fill, on sign-off's extraction of the top, and 0.630 ns with the fill grounded, the upper bound for floating fill, over the limit | run 46, own clock check, hand-off |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 58.95%, 2.115:1 (420.00 x 888.30 um, 373,086 um2, release 1.2's outline), pending | run 46, own floorplan check |
| top utilization, aspect | 52%, about 1.5:1 | 52.19% of the top's own area, 1.49:1 (2747.04 x 1844.64 um, 5,067,300 um2), pending | run 46, own floorplan check |
| channels | 20 um | 19.68 um | run 20, floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | run 20, floorplan check |
| hold buffers | under 8% of cell area | tile 0.87%, top 4.44% | run 46, own hold-share check |
| static IR drop | 3% per rail (tile 1%, top 2%) | on the window at 133 MHz: tile 0.018%, top 0.170% (VDD), both levels added 0.188%. At 150 MHz: tile 0.020%, top 0.192%. In scan shift, estimated: tile 0.171%, top 0.115% (VDD) | run 46, own IR check, `make shift-grid` |
| grid current density | the kit's DC limits | worst ratio to the limit 0.059 in the tile and 0.128 at the top on the window at 133 MHz, 0.063 and 0.023 in scan shift | run 46, own check, `make shift-grid` |
| density | the kit's rules, global and per 800 um window | every filled layer within its range at both levels, globally and in every window: the tile's metal layers at 35.08% (Metal3) to 40.00% (Metal5), the top's at 37.81% (Metal5) to 43.17% (Metal3) and TopMetal1 at 44.85%, TopMetal2 empty for the SoC | run 46, own density check |
| TopMetal2 | none | none in either GDS | run 46, own check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | run 46, own scan check |
| coverage | 90% of lines and branches | tile 99.4% and 98.9%, top 99.8% and 99.6% | run 46 |
| mutants | 26 of 30 and 14 of 20 in control | tile 29 and 18, top 27 and 19 | run 46 |
Closed at this release:
- N2, in part: release 1.6's cell area is sorted by class at each layout stage (`make area-classes`, run 45), the specification's area budget by class stands in the plan, section Area budget, and the floorplan check holds each level to at most its target and fails on release 1.6's routed levels (`make utilization-1.6-fails`). The ALU and the write-back test a saturating shift on a prefix of the bits that differ from the sign, and the ALU adds and subtracts on one adder, which saves 5,700 um2 in the tile. The top repairs setup on the global routes to 0.3 ns where 0.9 ns spent area on paths that never reach it, and shares tie cells over groups of up to 90 um. The tile takes 58.95% where it took 60.5%, and the top 52.19% where it took 52.46% (run 46).
- N3 in the tile: the held fields' clock gate keeps 0.2 ns more setup in layout, and the tile's margin at 10% more wire capacitance in the grade is +0.214 ns where it was +0.084 ns.
- N4: a clean build prints no traceback, since the Makefile reads a release's file lists only where they exist.
- N5: `make signoff` builds the current release and of the earlier ones only what its checks read, and `make releases` builds every release from committed files.
- The tile's Metal3 density: the tile's smaller layout drew less Metal3, and the fill takes a second pass across the layer's direction to reach 35.08% of the die against the kit's 35%.

Open, and listed here as weaknesses:
- Utilization: the tile takes 58.95% against the specification's 58% and the top 52.19% against 52%, listed in `signoff/pending`. The tile's logic is over its budget in the multiplier and accumulator that the 150 MHz grade sizes for speed, and the top's logic, hold cells and clock tree are over theirs, at the stream inputs and the SRAMs' data inputs, whose registers the later clock tree reaches with more on-chip variation (run 46).
- The clock tree: the top's tree reaches its registers 0.35 to 0.45 ns later than release 1.6's (insertion 3.359 ns against 2.981 ns), and the skew is 0.532 ns without fill, under the specification's 0.6 ns but over this release's aim of 0.50 ns, and 0.630 ns with the fill grounded, the upper bound for floating fill, over the specification's 0.6 ns (0.577 ns in release 1.6). The tree builder groups clock gates by the delay behind them, not by place, and 17 of the top's leaf drivers still have a load more than 200 um away. Moving far sinks to nets within reach made the balance worse on release 1.7's placements and is not used (run 46).
- In the 150 MHz grade with the fill grounded, the op stream's inputs keep +0.010 ns flat and the top's own timing +0.078 ns, and at 10% more wire capacitance they fail (-0.160 and -0.125 ns), below release 1.6's +0.118 ns. Their registers sit early in a clock window 0.38 ns later than release 1.6's, against port budgets that count from the mean arrival of every register (run 46).
- The top's layout moves by tenths of a nanosecond and thousands of um2 with small changes to its inputs, such as the tile's models or the tie groups, through the tree builder (run 46).
- The kit's extra DRC rules, its density deck and the stricter copy of its antenna deck were not run on release 1.7's layouts, and the models' input capacitances and clock tree paths in the integration notes are release 1.6's (run 46).
- Fill is timed as grounded metal, the upper bound. Floating fill's real effect and crosstalk through it are not analysed.
- The scan shift power and the grid's figures in scan shift are estimates from a toggle rule, not from patterns, on the layout tool's own source model of the grid.
- The comparison of releases 1.6 and 1.7 starts after a reset and does not compare what happens while the reset is held, and it compares the top as a shell whose other units are black boxes. Decoding the tile's operand selects a cycle ahead saved 1,200 um2 more, but the comparison left it undecided within its budget, so release 1.7 does not take it (run 46).
- Seven mutants survive while the bars pass (G2), the same as in release 1.6: sign-off's mutant runs read the RTL without assertions and simulate a flattened netlist (run 24). Six are release 1.5's. The seventh, release 1.6's weight feed's reset copy held at 1, which the bench does not see, is refuted by the comparison with release 1.5 (`make changes-1.6-fails`, runs 43 and 44). Release 1.7's new ALU and write-back logic leaves no survivor.
- The bench's checks that look inside the design run only in `make bench-probes`, since sign-off builds the bench without them. Zero-delay simulation cannot show a partial asynchronous clear. The STATUS sweeps do not cover a LOAD or DRAIN beside a kernel, QUEUED while another operation waits, or stalled streams (run 36).
- The reset-domain check recognizes synchronizers by their structure, sees nothing inside the tiles and SRAMs, and stops at a clock multiplexer. It allows the read response (`u_config.rdata`, `u_config.error`), because the bridge then answers with an error (run 36).
- After power-up the bridge's request fields are unknown until the first APB access (run 36).
- The top's west side strip is 70 um, not the plan's 40 um, because tile 0's west inputs and the pixel stream share it (run 04).
- The RTL checks are not full proofs: some compare points of both levels rest on random cycles, and the equivalence checks pass in function mode (scan_en and test_mode at 0, scan outputs not compared).
- The APB bridge starts a transfer on `apb_sel` and leaves `apb_enable` unread, so it relies on the master keeping to the APB protocol.
- The simulator that runs the bench at sign-off does not always evaluate a netlist's gates again when a class writes an interface member that they read (run 13). The bench's top module therefore copies every design input from the interface.
- The stream rates are checked only with no kernel running, since the interface does not say which bank cycles a kernel holds (run 17).

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks: the release's sources, sign-off's lock, design, bench, coverage and mutants groups on both levels, the bench's checks inside the design on release 1.7 and failing on release 1.3, the tile through placement with its flow and floorplan checks and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make releases`, `make release-1.0` to `make release-1.7` | every release's layouts from committed files, or one release's: release 1.0 in `build/tile` and `build/top`, release 1.1's ECO in `build/top_eco`, release 1.2 in `build/tile_fill` and `build/top_fill`, release 1.3 in `build/tile13_fill` and `build/top13_fill`, release 1.4 in `build/top14_fill`, release 1.5 in `build/tile15_fill` and `build/top15_fill`, release 1.6 in `build/tile16_fill` and `build/top16_fill`, release 1.7 in `build/tile17_fill` and `build/top17_fill` |
| `make tile-1.7`, `make top-1.7`, `make fill-tile-1.7`, `make fill-top-1.7` | release 1.7's tile and top at 6.666 ns from synthesis to GDS and views, and their fill (`tile-1.6` and the rest build release 1.6 alike) |
| `make changes-1.7`, `make changes-1.7-fails` | release 1.7 against release 1.6 at every output in every cycle after a reset, the tile whole and the top as a shell with its other units as black boxes, and the tile's comparison failing on an ALU and a write-back that saturate one step off (`make changes-1.6` compares release 1.6 with 1.5) |
| `make area-classes` | the cell area of release 1.6's and release 1.7's levels by class at each layout stage, with utilization as the floorplan check takes it |
| `make utilization-1.6-fails` | the floorplan check failing on release 1.6's routed tile and top, which are over the specification's utilization |
| `make release-source`, `make release-source RELEASE=r1.6` | the release 1.7 sources in `build/r1.7` (the patches of `eco/r1.1` to `eco/r1.7`), and those of an earlier release in its own folder. `RELEASE=r1.4-window` gives release 1.4 with release 1.5's power window |
| `make bench-150` | every bench run on release 1.7's RTL at 6.666 ns |
| `make power-figures`, `make power-figures-150`, `make tree-power`, `make shift-grid` | the block's power on the window at 133 and at 150 MHz split into its parts, idle and in scan shift, each level's clock tree priced at its tree stage, and the grid's IR drop and current density at the scan shift estimate's current |
| `make drc-extra-rules` | the kit's extra DRC rules on the whole filled tile and top, each in a run of its own |
| `make pin-table-1.6` | the table of release 1.5's top pins that the pin stages of releases 1.6 and 1.7 read |
| `make bench-probes`, `make bench-probes-r1.3`, `make reset-domains-r1.3` | the bench's checks inside the design on release 1.7's RTL, the same runs failing on release 1.3's, and the reset-domain check failing on release 1.3's top |
| `make fill-parasitics`, `make own-fill-timing`, `make fill-margin`, `make fill-margin-150`, `make fill-views`, `make fill-models` | the extraction of both filled levels with the fill grounded, their timing and the flat timing on it, the margin against added wire capacitance at 7.5 and 6.666 ns, the timing models with fill and their comparison with the layouts |
| `make own-checks`, `make own-checks-150`, `make own-checks-fail` | the project's own checks beside sign-off, the timing and clock ones again at 6.666 ns in `build/checks150`, and each one failing on a bad input |
| `make signoff` | the current release from a clean checkout: the bench's checks inside the design and their failures on release 1.3, the bench at 6.666 ns, the failing cases of the revision point and reset domain checks on the tops of releases 1.1 to 1.3, release 1.2's filled tile and release 1.6's filled top that the frozen tables compare with, release 1.7's tile and its sign-off at both periods, the top, the comparison with release 1.6 and the utilization case, the fills, the top's sign-off at both periods, each with the release bars, the own checks in the grade, the power figures of both grades and last the own checks at 7.5 ns |
| `make handoff` | the hand-off views of both filled levels in `build/handoff/`: GDS, LEF, Liberty at each corner written with the fill, netlist, SPEF at each extraction corner with the fill grounded and standalone constraints for each grade and mode, each read back and checked, and the models compared with the layouts at both periods, with the reports in `build/handoff/reports/` |
| `signoff run signoff/vpa_tile.toml`, `signoff run signoff/vpa_tile.150.toml`, and the same for `vpa_top` | one level's whole sign-off run of release 1.7 at 7.5 ns or at 6.666 ns (each level's settings in `signoff/LEVEL.common.toml`). The configurations of releases 1.1 to 1.6 are in `signoff/r1.1/` to `signoff/r1.6/`, with release 1.5's baseline in the grade in `signoff/r1.5/` |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. The extraction with fill runs in OpenROAD, and the fill and GDS steps in KLayout. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, clock trees, speed grades, power and fill
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/integration.rst](doc/integration.rst): integration notes for the SoC: speed grades, views, outline, pins, power, current density, fill and density, clocks, resets, scan, budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
