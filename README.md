# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed release 1.8 top, fill not drawn](runs/vpa_top.png)

## Release 1.8

This is release 1.8 of Kinghorn-VPA. CNN with KEEP now starts from the sums of the previous CNN operation whatever kernels ran between, as the interface's rule says, where release 1.7 started from the sums of whatever kernel ran last. Each PE holds a 40-bit CNN sum of its own, which only CNN steps add to and load (`eco/r1.8/03_cnn_sum.patch`), and the bench's model holds the same sum and is checked against its direct formula after every kernel (`eco/r1.8/04_bench_keep.patch`). The keep test passes on release 1.8 and fails on release 1.7 with the drained words of the failing case (`make bench-keep`, `make bench-keep-1.7-fails`). Both levels are laid out again from release 1.8's sources with release 1.7's settings in the same outlines and pins, the top taking the new tiles' clock latency, and both are signed off at 7.5 ns and at the 150 MHz grade's 6.666 ns. REVISION reads 0x00000108. The top's own logic is compared with release 1.7's as a shell whose units and tiles are black boxes (`make top-changes-1.8`). The interface also states BADOP, the first access after `presetn`, descriptor writes, the resets and the reserved bits as the design behaves. The tile's Metal3 fill follows the free area as polygons, which take 36.32% of the tile's die with its drawn Metal3 against the kit's global minimum of 35% (`flow/r1.8/fill.toml`).

The mend costs area and power, which are listed here with their figures: each tile gains 169 registers and four clock gates, 11,735 um2 (213,089 to 224,824 um2, 58.95% to 62.20% against the specification's 58%), and the top's own cells, laid out again, take 652,974 um2 (52.48% against 52%, release 1.7 52.19%). On the window at 133 MHz the block takes 61.53 mW, 3.01% more than release 1.7's 59.73 mW, which misses by 0.01 mW the goal of 3% that was set before the layouts, so release 1.8 states its power without a bound.

Release 1.8's layouts come from commit 37ce32c, at which `make release-1.8` in a clean clone with an empty build rebuilt every DEF and GDS of the tile, its two fills, the top before and after its sizing stage and the top's fill, and the tile's models, byte for byte as in the working build. The routed layouts are those that commit 262d646 built, and only the tile's fill and the top's GDS, which merges the filled tiles, changed after it. `make releases` in a clean clone at commit 8d7e8c9 rebuilt releases 1.0 to 1.7 with no error or traceback, those layouts that the working build also holds (release 1.0's and 1.2's tiles and release 1.7) byte for byte the same, and release 1.7's fill is unchanged by the fill's new mode. The top's layout missed sign-off at 6.666 ns by 0.0001 ns, and by 0.2 ns with the fill grounded, on a long path from bank 5 to the result output that the layout tool's own timing read 0.48 ns better, so a sizing stage on the routed database, timed on sign-off's extraction with the fill grounded, sized up 25 cells and routed 57 nets again (`flow/eco/timing.tcl`). In the working build, one whole sign-off run with `--record` on each configuration gave SIGNOFF PASS (run 47). After the tile's new fill each was run again with the release bars, which compare its figures with that record: SIGNOFF PASS on `vpa_tile` and `vpa_tile.150` (30 checks each) and on `vpa_top` and `vpa_top.150` (32 checks each, the frozen check against release 1.7's routed top included), with the record's figures unchanged, since sign-off's extraction leaves fill out (run 48). The own checks passed 4 of 4 in the grade and 13 of 14 at 7.5 ns: the floorplan check fails on utilization at both levels, which `signoff/pending` lists. A whole `make signoff` in a clean clone was not run for release 1.8, so these runs are the working build's. The figures below come from runs 47 and 48, those with the tile's fill from run 48.

Which figures include fill: sign-off's extraction leaves fill shapes out, so sign-off's timing, power and IR figures are without fill, except that the top's sign-off times the tiles through the tile's models written with fill. The own checks `make own-fill-timing`, `make fill-margin` and the hand-off's models and SPEF files repeat sign-off's extraction with every fill shape as grounded metal, an upper bound for floating fill. `make own-flat-timing` and the clock checks are without fill.

The hand-off views are built by `make handoff` into `build/handoff/` and read back there. The integration notes for the SoC are in [doc/integration.rst](doc/integration.rst).

| target | limit | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.5 ns, and 6.666 ns in the 150 MHz grade | sign-off without fill: tile +0.858 and +0.417 ns, top +0.948 and +0.114 ns. With the fill grounded: tile +0.664 and +0.314 ns, top +0.948 and +0.114 ns, flat +0.882 and +0.048 ns. At 10% more wire capacitance: tile +0.609 and +0.186 ns, flat +0.632 and -0.202 ns, lasting to about 66% and about 24% (tile) and about 25% and 1.9% (flat) | runs 47 and 48 |
| hold, fast corner | 0 ns | sign-off, without fill: tile +0.077 ns, top +0.063 ns. With fill grounded: tile +0.080 ns, top and flat +0.063 ns | runs 47 and 48 |
| shift mode | setup and hold positive | with the fill grounded: setup +2.612 ns at the top and flat (+1.778 ns in the grade), hold as in the functional mode | run 47 |
| power on the window, typical corner, without fill | stated, not bounded | 61.53 mW for the block at 133 MHz, each tile 5.669 mW, idle 11.08 mW. 69.15 mW at 150 MHz, each tile 6.381 mW, idle 12.45 mW. Scan shift estimated at 117.1 mW | run 47 |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`), KCYCLES as the interface defines it, in both grades | run 47, workload run |
| LOAD and DRAIN rates | one word per cycle | 1.000 and 1.000 words per cycle, alone with the partner ready | run 47, workload run |
| cells | about 98,000 | release 1.8: tile 12,609 at synthesis and 14,923 routed, the top's own 15,885 at synthesis and 29,115 routed, six tiles and the top 118,653 routed (fill and antenna diodes apart) | run 47 |
| insertion delay, with OCV | 4.6 ns | 3.415 ns from the clk pin to any flop, tiles included, without fill, and 3.516 ns with the fill grounded | runs 47 and 48, own clock check, hand-off |
| skew, with OCV | 0.6 ns | 0.573 ns over the whole domain without fill, on sign-off's extraction of the top, and 0.644 ns with the fill grounded, the upper bound for floating fill, over the limit | runs 47 and 48, own clock check, hand-off |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 62.20%, 2.115:1 (420.00 x 888.30 um, 373,086 um2, release 1.2's outline), pending | run 47, own floorplan check |
| top utilization, aspect | 52%, about 1.5:1 | 52.48% of the top's own area, 1.49:1 (2747.04 x 1844.64 um, 5,067,300 um2), pending | run 47, own floorplan check |
| channels | 20 um | 19.68 um | run 20, floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | run 20, floorplan check |
| hold buffers | under 8% of cell area | tile 0.32%, top 6.09% | run 47, own hold-share check |
| static IR drop | 3% per rail (tile 1%, top 2%) | on the window at 133 MHz: tile 0.031%, top 0.157% (VDD), both levels added 0.188%. At 150 MHz: tile 0.035%, top 0.176%. In scan shift, estimated: tile 0.122%, top 0.115% (VDD) | run 47, own IR check, `make shift-grid` |
| grid current density | the kit's DC limits | worst ratio to the limit 0.095 in the tile and 0.120 at the top on the window at 133 MHz, 0.078 and 0.021 in scan shift | run 47, own check, `make shift-grid` |
| density | the kit's rules, global and per 800 um window | every filled layer of both levels within its range globally and in every window. The tile alone: Metal1 to Metal5 at 35.79% (Metal2) to 39.36% (Metal5), Metal3 at 36.32%. The top with its tiles: Metal1 to Metal5 at 37.73% (Metal5) to 44.10% (Metal3) and TopMetal1 at 44.64%, TopMetal2 empty for the SoC | run 48, own density check |
| TopMetal2 | none | none in either GDS | run 47, own check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | run 47, own scan check |
| coverage | 90% of lines and branches | tile 99.5% and 98.9%, top 99.8% and 99.6% | run 47 |
| mutants | 26 of 30 and 14 of 20 in control | tile 29 and 18, top 27 and 19 | run 47 |
Closed at this release:
- P1: CNN with KEEP starts from the previous CNN operation's sums whatever kernels, loads and drains ran between, and 0 after a reset of the compute domain. The failing case (CNN NOWB, CONV3X3, CNN KEEP, DRAIN) drains 0x0004000400040004 in every word where release 1.7 drained 0x0008000B000B0008. The bench's model holds the same sum and the keep test runs in the cnn run (`make bench-keep`, `make bench-keep-1.7-fails`, run 47).
- P3 to P6 of the review of that change: REVISION reads 0x00000108, the accumulate loop keeps +0.659 ns and the CNN sum +0.648 ns at 6.666 ns with the fill grounded against release 1.7's +0.490 ns (`make mac-timing-1.8`, run 48), and the specification and interface state the CNN sum, its load and its reset.
- The interface states BADOP from the cycle after DONE counts a reserved opcode, the first access after `presetn`, descriptor writes from the `clk` cycle in which they are performed, a bank write after `rst_n` falls, the access length and its count, the reserved bits, the `weights` flag's use, and the same-cycle outcomes on BADOP and CONVMAX.
- The 150 MHz grade with the fill grounded: after the sizing stage the top keeps +0.114 ns and the flat design +0.048 ns, where release 1.7 kept +0.078 and +0.010 ns (runs 47 and 48).
- The tile's Metal3 density: the tile alone takes 36.32% of its die on Metal3 with its fill, against the kit's global minimum of 35%, where fill in rectangles left 34.61%. Its fill follows the free area as polygons, each at least 1 um wide and within a box of 5 um a side, and the top was laid out to the models of the tile filled in rectangles, as before (`flow/r1.8/fill.toml`, run 48).
- The integration notes give the tile chains' lengths of release 1.8, 751 registers on scan bit 4 + 2c and 750 on bit 5 + 2c (`scripts/scan_lengths.py` on `build/tile18/chains.json`).
- The kit's extra DRC rules and its density deck ran on release 1.8's filled layouts as delivered (run 48), and a stricter copy of its antenna deck on the filled top with its tiles merged (run 47): no marker but the density deck's TM2.c, the SoC's TopMetal2, and on the tile alone TM1.c, which the tile does not own.

Open, and listed here as weaknesses:
- Utilization: the tile takes 62.20% against the specification's 58% and the top 52.48% against 52%, listed in `signoff/pending`. The CNN sum registers take 10,733 um2 of each tile with their scan, and with every other class at its budget the tile would take 61.0% in the outline that has stood since release 1.2 (P2). The top's hold cells take 11,500 um2 more than release 1.7's, on paths inside its units after the balance on the global routes (run 47).
- The tile's Metal3 fill is held in its DEF and GDS as the abutting rectangles that make up each polygon, 2,852 of them narrower than 1 um on their own. The kit's decks, which merge the shapes of a layer, read the polygons, and so must any other check of the fill's width and space rules (run 48).
- Power: the block takes 61.53 mW on the window at 133 MHz, 3.01% more than release 1.7, and missed by 0.01 mW the goal of 3% that was set before the layouts. Release 1.8 states its power without a bound (run 47).
- The clock tree: the skew is 0.573 ns without fill, under the specification's 0.6 ns but over release 1.7's aim of 0.50 ns, and 0.644 ns with the fill grounded, the upper bound for floating fill, over the specification's 0.6 ns (release 1.7: 0.532 and 0.630 ns). The tiles clock their registers 0.12 ns sooner after their pins than release 1.7's, and the top's own registers come at 3.19 to 3.35 ns (run 47).
- The top's layout moves by tenths of a nanosecond and thousands of um2 with small changes to its inputs, here the tile's models, through the tree builder and the balance (runs 46 and 47). Its layout tool's timing read the path that missed sign-off at 6.666 ns 0.48 ns better than sign-off did, and the sizing stage on sign-off's extraction closed it.
- REVISION cannot be changed in metal alone on the tops laid out again: the layout's electrical repair at placement serves most bits' loads from a neighbouring tie cell and removes the bit's own, and release 1.8's top keeps both cells for 5 of the 16 bits (run 47).
- In the 150 MHz grade at 10% more wire capacitance the top and the flat design fail by 0.202 ns on the top's long path from bank 5's band register to the result output, where release 1.7 failed by 0.125 and 0.160 ns on the op stream's inputs. With the fill grounded they keep +0.114 and +0.048 ns (runs 47 and 48).
- The models' input capacitances and clock tree paths in the integration notes are release 1.6's, though the hand-off compares release 1.8's models with its layouts (run 47).
- A whole `make signoff` in a clean clone was not run for release 1.8. Its sign-off runs are the working build's, whose layouts a clean clone rebuilt byte for byte (runs 47 and 48).
- Fill is timed as grounded metal, the upper bound. Floating fill's real effect and crosstalk through it are not analysed.
- The scan shift power and the grid's figures in scan shift are estimates from a toggle rule, not from patterns, on the layout tool's own source model of the grid.
- The comparison of releases 1.7 and 1.8 covers the top only, as a shell whose units and tiles are black boxes. The tile's function changes, so its netlist is not compared with release 1.7's, and the bench's runs stand for it (run 47).
- Seven mutants survive while the bars pass (G2): in the tile a stuck register-file write enable, the valid clock's busy term and the MAC issue's select, at the top a clock gate's clock, a weight feed compare bit, the request synchronizer's reset and the compute reset's feed stage. None lies in the CNN sum's logic. Sign-off's mutant runs read the RTL without assertions and simulate a flattened netlist (run 24).
- The bench's checks that look inside the design run only in `make bench-probes`, since sign-off builds the bench without them. Zero-delay simulation cannot show a partial asynchronous clear. The STATUS sweeps do not cover a LOAD or DRAIN beside a kernel, QUEUED while another operation waits, or stalled streams (run 36).
- The model does not carry unknown words through the CNN sum: a KEEP pass after a pass that read unknown words is taken as known. Every test fills the banks first (run 47).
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
| `make ci` | the landing checks: the release's sources, sign-off's lock, design, bench, coverage and mutants groups on both levels, the bench's checks inside the design on release 1.8 and failing on release 1.3, the tile through placement with its flow and floorplan checks, the tile's utilization that `signoff/pending` lists reported open, and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make releases`, `make release-1.0` to `make release-1.8` | every release's layouts from committed files, or one release's: release 1.0 in `build/tile` and `build/top`, release 1.1's ECO in `build/top_eco`, release 1.2 in `build/tile_fill` and `build/top_fill`, release 1.3 in `build/tile13_fill` and `build/top13_fill`, release 1.4 in `build/top14_fill`, release 1.5 in `build/tile15_fill` and `build/top15_fill`, release 1.6 in `build/tile16_fill` and `build/top16_fill`, release 1.7 in `build/tile17_fill` and `build/top17_fill`, release 1.8 in `build/tile18_fill` and `build/top18_fill` |
| `make tile-1.8`, `make top-1.8`, `make fill-tile-1.8`, `make fill-top-1.8`, `make tile-1.8-layout-views` | release 1.8's tile and top at 6.666 ns from synthesis to GDS and views, the top's sizing stage on its routed database in `build/top18_eco` (on the extraction of `build/top18_base_fill`), their fill, and the tile filled in rectangles in `build/tile18_layout_fill` with the models that the top is laid out to (`tile-1.7` and the rest build release 1.7 alike) |
| `make bench-keep`, `make bench-keep-1.7-fails` | the keep test on release 1.8, and on release 1.7's RTL, where it must fail with the drained words of CNN KEEP after a CONV3X3, a WINDOW and an EWISE |
| `make top-changes-1.8` | release 1.8's top against release 1.7's at every output in every cycle after a reset, as a shell with its units and tiles as black boxes (`make changes-1.7` and `make changes-1.7-fails` compare release 1.7 with 1.6) |
| `make mac-timing-1.8` | the worst setup slack into the MAC's product, accumulator and CNN sum registers of release 1.7's and release 1.8's filled tiles at 6.666 ns with the fill grounded |
| `make area-classes-1.8`, `make area-classes` | the cell area of release 1.7's and release 1.8's levels, or of release 1.6's and 1.7's, by class at each layout stage, with utilization as the floorplan check takes it |
| `make utilization-1.6-fails` | the floorplan check failing on release 1.6's routed tile and top, which are over the specification's utilization |
| `make release-source`, `make release-source RELEASE=r1.7` | the release 1.8 sources in `build/r1.8` (the patches of `eco/r1.1` to `eco/r1.8`), and those of an earlier release in its own folder. `RELEASE=r1.4-window` gives release 1.4 with release 1.5's power window |
| `make bench-150` | every bench run on release 1.8's RTL at 6.666 ns |
| `make power-figures`, `make power-figures-150`, `make tree-power`, `make shift-grid` | the block's power on the window at 133 and at 150 MHz split into its parts, idle and in scan shift, each level's clock tree priced at its tree stage, and the grid's IR drop and current density at the scan shift estimate's current |
| `make drc-extra-rules` | the kit's extra DRC rules on the whole filled tile and top, each in a run of its own |
| `make pin-table-1.6` | the table of release 1.5's top pins that the pin stages of releases 1.6 to 1.8 read |
| `make bench-probes`, `make bench-probes-r1.3`, `make reset-domains-r1.3` | the bench's checks inside the design on release 1.8's RTL, the same runs failing on release 1.3's, and the reset-domain check failing on release 1.3's top |
| `make fill-parasitics`, `make own-fill-timing`, `make fill-margin`, `make fill-margin-150`, `make fill-views`, `make fill-models` | the extraction of both filled levels with the fill grounded, their timing and the flat timing on it, the margin against added wire capacitance at 7.5 and 6.666 ns, the timing models with fill and their comparison with the layouts |
| `make own-checks`, `make own-checks-150`, `make own-checks-fail` | the project's own checks beside sign-off, the timing and clock ones again at 6.666 ns in `build/checks150`, and each one failing on a bad input |
| `make signoff` | the current release from a clean checkout: the bench's checks inside the design and their failures on release 1.3, the bench at 6.666 ns, the failing cases of the revision point and reset domain checks on the tops of releases 1.1 to 1.3, release 1.2's filled tile and release 1.7's layouts that the frozen tables and the comparison read, release 1.8's tile and its sign-off at both periods, the top, the comparison with release 1.7, the keep test and its failure on release 1.7 and the utilization case, the fills, the top's sign-off at both periods, each with the release bars, the own checks in the grade, the power figures of both grades and last the own checks at 7.5 ns |
| `make handoff` | the hand-off views of both filled levels in `build/handoff/`: GDS, LEF, Liberty at each corner written with the fill, netlist, SPEF at each extraction corner with the fill grounded and standalone constraints for each grade and mode, each read back and checked, and the models compared with the layouts at both periods, with the reports in `build/handoff/reports/` |
| `signoff run signoff/vpa_tile.toml`, `signoff run signoff/vpa_tile.150.toml`, and the same for `vpa_top` | one level's whole sign-off run of release 1.8 at 7.5 ns or at 6.666 ns (each level's settings in `signoff/LEVEL.common.toml`). The configurations of releases 1.1 to 1.7 are in `signoff/r1.1/` to `signoff/r1.7/`, with release 1.5's baseline in the grade in `signoff/r1.5/` |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. The extraction with fill runs in OpenROAD, and the fill and GDS steps in KLayout. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, clock trees, speed grades, power and fill
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/integration.rst](doc/integration.rst): integration notes for the SoC: speed grades, views, outline, pins, power, current density, fill and density, clocks, resets, scan, budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
