# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed release 1.3 top, fill not drawn](runs/vpa_top.png)

## Release 1.3

This is release 1.3 of Kinghorn-VPA. The tile is built again for setup margin, in release 1.2's outline and pins: each PE row reads its own copies of the controls, read port A of each register file is selected by a decoded word registered from the incoming operation, synthesis builds the tile for a late derate of 20%, a buffer at the `clk` pin drives the wire to the tree, and each PE row has a group of spare cells. The revised tile is filled on its own layers. The top is the routed release 1.2 top with REVISION moved in metal to 0x00000103 (one load moved back to the other tie cell of bit 0) and filled again, with the revised tile in place. Sign-off now reads the kit's standard-cell and SRAM Liberty files at every corner, the same library as synthesis, layout, the own checks and the hand-off models; release 1.2's configurations, in `signoff/r1.2/`, keep the flow platform's library that they were signed off with (run 32).

The tile's `[frozen]` table holds its ports, pins, pin order and outline to the routed release 1.2 tile, and its LEF differs from release 1.2's only in the antenna areas of its pins. The top's `[frozen]` table holds ports, netlist but for that one load, placement, base layers, pins, pin order, outline and TopMetal2 to the routed release 1.2 top, and its goals hold cells added, removed, moved and resized at 0. The equivalence checker proves the revised tile's netlist equal to release 1.2's at every output in every cycle after reset, and register by register once each added register is replaced by what it copies (`make tile-changes-1.3`, run 33).

Release 1.3 is commit 6e98fb9. From a clean checkout of it, `make signoff` built release 1.0, the release 1.1 ECO and release 1.2 (each layout byte for byte as released), then the revised tile, its fill, the release 1.3 revision and the top's fill, and gave SIGNOFF PASS on `vpa_tile` (30 checks, the frozen check and record included) and `vpa_top` (32 checks, the frozen check, goals and record included); the own checks passed, 11 of 11. `make handoff` then passed with no model figure off, the tile comparisons of `make tile-changes-1.3` passed, `signoff run --release` gave SIGNOFF PASS on both levels, and both whole runs repeated with `--record` left the record as it was (run 35). Nothing is open at sign-off: `signoff/pending` is empty. The figures below come from that run; later commits change the early sign-off target of the landing checks, and documents and records.

Which figures include fill: sign-off's extraction leaves fill shapes out (run 28), so sign-off's timing, power and IR figures are without fill, except that the top's sign-off times the tiles through the tile's models written with fill. The own checks `make own-fill-timing`, `make fill-margin` and the hand-off's models and SPEF files repeat sign-off's extraction with every fill shape as grounded metal, an upper bound for floating fill. `make own-flat-timing` and the clock checks are without fill.

The hand-off views are built by `make handoff` into `build/handoff/` and read back there. The integration notes for the SoC are in [doc/integration.rst](doc/integration.rst).

| target | limit | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.5 ns | sign-off on the kit's library, without fill: tile WNS +0.529 ns, top +0.646 ns. With the fill grounded: tile +0.433 ns, top +0.579 ns, flat +0.433 ns; at 10% more wire capacitance tile +0.223 ns, top and flat +0.219 ns, lasting to about 21% (tile) and 15.9% (top and flat) | runs 33 and 35 |
| hold, fast corner | 0 ns | sign-off, without fill: tile +0.081 ns, top +0.076 ns. With fill grounded: tile, top and flat +0.083 ns | runs 33 and 35 |
| shift mode | setup and hold positive | with fill grounded: setup over 1.8 ns at every level and flat, hold as in the functional mode | run 35 |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`) | run 35, workload run |
| LOAD and DRAIN rates | one word per cycle | 1.000 and 1.000 words per cycle, alone with the partner ready | run 35, workload run |
| cells | about 98,000 | release 1.0: 87,817 at synthesis, 119,378 routed. Release 1.3: tile 12,653 at synthesis and 14,843 routed; six tiles and the top 121,083 routed | runs 20, 24 and 33 |
| insertion delay, with OCV | 4.6 ns | 2.419 ns from the clk pin to any flop, tiles included, without fill | run 35, own clock check |
| skew, with OCV | 0.6 ns | 0.480 ns over the whole domain, without fill | run 35, own clock check |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 58.7%, 2.115:1 (420.00 x 888.30 um, 373,086 um2, release 1.2's outline) | run 35 |
| top utilization, aspect | 52%, about 1.5:1 | 53.3% of the top's own area, 1.49:1 (2747.04 x 1844.64 um, 5,067,300 um2) | run 35, own floorplan check |
| channels | 20 um | 19.68 um | run 20, floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | run 20, floorplan check |
| hold buffers | under 8% of cell area | tile 0.18%, top 4.33% | run 35, own hold-share check |
| power on the workload | none set | top 57.53 mW with each tile at its own 5.34 mW (typical corner, without fill) | run 35 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.021%, top 0.215% (VDD) on the workload; both levels added 0.235% | run 35, own IR check |
| density | the kit's rules, global and per 800 um window | every filled layer within its range at both levels, globally and in every window: the tile's metal layers at 35.10% (Metal3) to 39.34% (Metal5), the top's at 37.67% (Metal5) to 44.49% (TopMetal1); TopMetal2 empty for the SoC | run 35, own density check |
| TopMetal2 | none | none in either GDS | run 35, own check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | run 35, own scan check |
| coverage | 90% of lines and branches | tile 99.4% and 98.8%, top 99.8% and 99.6% | run 35 |
| mutants | 26 of 30 and 14 of 20 in control | tile 29 and 17, top 28 and 20 | run 35 |

Closed at this release:
- J1: sign-off, the flow, the own checks and the hand-off read one library, the kit's. Release 1.2 on the kit's library gives the tile +0.168 ns of setup in sign-off, where the platform's gave +0.375 ns (run 32). Sign-off reads the platform's LEF files, which differ from the kit's in ways that no layout of the block uses (run 32).
- J2: with the fill grounded, the tile, the top with the tile's models and the flat design keep positive setup slack at 10% more wire capacitance, and every other target still holds (runs 33 and 35).
- J3: each PE row has a spare group of 21 gates and flip-flops with its own tie cells, 108 cells and 1,451 um2 in the tile, on no scan chain (run 33).
- H2: with the buffer at the tile's `clk` pin, every model figure of both levels is within 5% or 5 ps of its own level's timing at every corner, and `signoff/model_misses` lists nothing (runs 33 and 35).
- REVISION 0x00000103 in metal alone: 1 load moved, 2 nets routed again, no cell added, removed, moved or resized (run 34).

Open, and listed here as weaknesses:
- Fill is timed as grounded metal, the upper bound; floating fill's real effect and crosstalk through it are not analysed.
- The revised tile's Metal3 is only 0.10 points over the 35% minimum at the kit's least fill distance of 0.42 um, and Metal3 fill takes no extra distance from clock nets, so any later change to the tile's routing must be filled and measured again.
- The tile's utilization is 58.7% against the specification's 58%, since the copies, the hold repair at 0.1 ns and the spares come into release 1.2's outline.
- Six mutants survive while the bars pass (G2). Release 1.1's RTL asserts each load condition that they break, but sign-off's mutant runs read the RTL without assertions and simulate a flattened netlist (run 24).
- The top uses 53.3% of its own area against the specification's 52%, since the outline was frozen before the result output grew (runs 20 and 24).
- The top's west side strip is 70 um, not the plan's 40 um, because tile 0's west inputs and the pixel stream share it (run 04).
- The RTL checks are not full proofs: at the top 3 of 23,804 compare points, and in the tile 103 of 4,283 (bits of the PE row 0 MAC's product, among others), rest on 20,000 random cycles; the equivalence checks of both levels pass in function mode (scan_en and test_mode at 0, scan outputs not compared).
- The APB bridge starts a transfer on `apb_sel` and leaves `apb_enable` unread, so it relies on the master keeping to the APB protocol.
- The simulator that runs the bench at sign-off does not always evaluate a netlist's gates again when a class writes an interface member that they read (run 13); the bench's top module therefore copies every design input from the interface.
- The stream rates are checked only with no kernel running, since the interface does not say which bank cycles a kernel holds (run 17).
- A metal-only change through the spare cells has not been tried at either level; both revisions went through the revision tie cells.
- `make fill-keepout` still reads release 1.1's layouts for its timing without fill. The keep-out lists of release 1.3 follow from its rule by hand instead, and stay empty (run 35).

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks: the release's sources, sign-off's lock, design, bench, coverage and mutants groups on both levels, the tile through placement with its flow and floorplan checks and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make release-1.0`, `make release-1.1`, `make release-1.2`, `make release-1.3` | each release's layouts from committed files: release 1.0 in `build/tile` and `build/top`, release 1.1's ECO in `build/top_eco`, release 1.2 in `build/tile_fill` and `build/top_fill`, release 1.3 in `build/tile13_fill` and `build/top13_fill` |
| `make place-tile`, `make route-tile`, `make gds-tile`, `make views-tile` | the release 1.0 tile's flow stages |
| `make place-top` | synthesis and placement of the frozen release 1.0 top |
| `make release-source`, `make release-source RELEASE=r1.2` | the release 1.3 sources in `build/r1.3` (the patches of `eco/r1.1` to `eco/r1.3`), and those of an earlier release in its own folder |
| `make eco-top`, `make frozen-except` | the release 1.1 ECO of the routed release 1.0 top in `build/top_eco`, and the cells that it removes, written into `signoff/r1.1/vpa_top.toml` |
| `make revision-top`, `make revision-points-fails` | the release 1.2 revision in metal on the routed release 1.1 top into `build/top_rev`, and the changed-point reader failing on bad inputs |
| `make tile-1.3`, `make tile-changes-1.3`, `make tile-changes-fails` | the revised tile from synthesis to GDS and views in `build/tile13`, its comparison with release 1.2's tile in the equivalence checker, and both comparisons failing on a netlist whose copy loads another bit |
| `make revision-top-1.3` | the release 1.3 revision in metal on the routed release 1.2 top into `build/top_rev13` |
| `make fill-tile`, `make fill-top`, `make fill-tile-1.3`, `make fill-top-1.3` | the fill of release 1.2's tile and top into `build/tile_fill` and `build/top_fill`, and of release 1.3's into `build/tile13_fill` and `build/top13_fill` |
| `make fill-parasitics`, `make own-fill-timing`, `make fill-margin`, `make fill-views`, `make fill-models` | the extraction of both filled levels with the fill grounded, their timing and the flat timing on it, the margin against added wire capacitance, the timing models with fill and their comparison with the layouts |
| `make own-checks`, `make own-checks-fail` | the project's own checks beside sign-off, and each one failing on a bad input |
| `make signoff` | every level from a clean checkout to GDS: release 1.0, the release 1.1 ECO, the release 1.2 revision and fill, then the revised tile and its fill, the tile's sign-off, the release 1.3 revision and fill of the top, the top's sign-off, and the own checks |
| `make handoff` | the hand-off views of both filled levels in `build/handoff/`: GDS, LEF, Liberty at each corner written with the fill, netlist, SPEF at each extraction corner with the fill grounded and standalone constraints for each mode, each read back and checked, with the reports in `build/handoff/reports/` |
| `signoff run signoff/vpa_tile.toml`, `signoff run signoff/vpa_top.toml` | one level's whole sign-off run of release 1.3 (release 1.2's configurations are in `signoff/r1.2/`, release 1.1's in `signoff/r1.1/`) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. The extraction with fill runs in OpenROAD, and the fill and GDS steps in KLayout. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and fill
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/integration.rst](doc/integration.rst): integration notes for the SoC: views, outline, pins, power, fill and density, clocks, resets, scan, budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
