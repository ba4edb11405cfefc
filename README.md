# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed release 1.2 top, fill not drawn](runs/vpa_top.png)

## Release 1.2

This is release 1.2 of Kinghorn-VPA. Both levels now carry their own fill and are timed with it, and REVISION reads 0x00000102, set in metal alone. The tile is the routed release 1.0 tile with fill added: its cells, placement, wires, pins, LEF and outline are unchanged, which its sign-off configuration holds in a `[frozen]` table against the release 1.0 layout. The top is the routed release 1.1 top with the loads of revision bits 0 and 1 moved to the other tie cell of their pairs, then filled. Its `[frozen]` table against the release 1.1 layout keeps pins, pin order, outline, placement, base layers and every connection but those two loads, and its own goals hold cells added, removed, moved and resized at 0.

Release 1.2 is commit 21f87e5. From a clean checkout of it, `make signoff` built release 1.0, the release 1.1 ECO (byte for byte release 1.1's routed DEF), the revision stage and the fill of both levels, and gave SIGNOFF PASS on `vpa_tile` (30 checks, the frozen check included) and `vpa_top` (32 checks, the frozen check and goals included); the own checks passed, 11 of 11. `make handoff` then passed, `signoff run --release` gave SIGNOFF PASS on both levels, and both whole runs were repeated with `--record` (run 31). Nothing is open at sign-off: `signoff/pending` is empty. Later commits change only documents and records, and the wording of one line of the model comparison's report.

Fill goes where each level owns the layer. The tile fills Activ, GatPoly and Metal1 to Metal5 inside its outline, though GatPoly finds no legal room between its cells and stays at 22.57% against the 15% minimum; the top fills the same layers outside the tiles and TopMetal1 over its whole outline. TopMetal2 stays empty for the SoC. Metal fill is in each level's database and DEF, so the router's check, sign-off's trace and the GDS see the same shapes; Activ and GatPoly fill is added to the GDS alone (`make fill-tile`, `make fill-top`). Every filled layer meets the kit's density rules, globally and in every window, and the kit's density deck on the top's GDS with the tiles merged marks only the TopMetal2 minimum (run 31). Sign-off's own density check is not set and not run, because it would judge TopMetal2, which is the SoC's.

Which figures include fill: sign-off's extraction leaves fill shapes out (run 28), so sign-off's timing, power and IR figures below are without fill, except that the top's sign-off times the tiles through the tile's models written with fill. The own checks `make own-fill-timing`, `make fill-margin` and the hand-off's models and SPEF files repeat sign-off's extraction with every fill shape as grounded metal, an upper bound for floating fill, and include it. `make own-flat-timing` and the clock checks use sign-off's extraction, without fill.

The hand-off views are built by `make handoff` into `build/handoff/` and read back there. The integration notes for the SoC are in [doc/integration.rst](doc/integration.rst).

| target | limit | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.5 ns | sign-off, without fill: tile WNS +0.375 ns, top +0.883 ns. With the fill grounded, own timing on the kit's cell library: tile +0.101 ns, top +0.602 ns, flat +0.101 ns (+0.168 ns without fill), lasting to 4.2% more wire capacitance | run 31 |
| hold, fast corner | 0 ns | sign-off, without fill: tile +0.091 ns, top +0.086 ns. With fill grounded: tile +0.061 ns, top +0.083 ns, flat +0.083 ns | run 31 |
| shift mode | setup and hold positive | with fill grounded: setup over 1.8 ns, hold as in the functional mode | run 31 |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`) | run 31, workload run |
| LOAD and DRAIN rates | one word per cycle | 1.000 and 1.000 words per cycle, alone with the partner ready | run 31, workload run |
| cells | about 98,000 | release 1.0: 87,817 at synthesis, 119,378 routed; release 1.1 adds 585 to the top and removes 182; release 1.2 adds none | runs 20, 24 and 31 |
| insertion delay, with OCV | 4.6 ns | 2.440 ns from the clk pin to any flop, tiles included, without fill | run 31, own clock check |
| skew, with OCV | 0.6 ns | 0.501 ns over the whole domain, without fill | run 31, own clock check |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 57.2%, 2.115:1 (420.00 x 888.30 um, 373,086 um2) | run 31 |
| top utilization, aspect | 52%, about 1.5:1 | 53.3% of the top's own area, 1.49:1 (2747.04 x 1844.64 um, 5,067,300 um2) | run 31, own floorplan check |
| channels | 20 um | 19.68 um | run 20, floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | run 20, floorplan check |
| hold buffers | under 8% of cell area | tile 0.36%, top 4.33% | run 31, own hold-share check |
| input capacitance | 20 fF, the SoC's load | at most 18.4 fF (`clk`) in the slow model with fill | run 31, hand-off |
| power on the workload | none set | top 53.69 mW with each tile at its own 4.72 mW (typical corner, without fill) | run 31 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.014%, top 0.215% (VDD) on the workload; both levels added 0.229% | run 31, own IR check |
| density | the kit's rules, global and per 800 um window | every filled layer within its range at both levels, globally and in every window: the tile's metal layers at 36.35% (Metal3) to 39.24% (Metal5), the top's at 37.63% (Metal5) to 44.49% (TopMetal1); TopMetal2 empty for the SoC | run 31, own density check and the kit's deck |
| TopMetal2 | none | none in either GDS | run 31, own check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | run 31, own scan check |
| coverage | 90% of lines and branches | tile 99.3% and 98.7%, top 99.8% and 99.5% | run 31 |
| mutants | 26 of 30 and 14 of 20 in control | tile 29 and 17, top 28 and 20 | run 31 |

Closed at this release:
- H1: both levels are filled on their own layers, meet the kit's density rules with their fill, and are timed with it at both levels and flat, in both modes; the SoC fills only TopMetal2 over the block (runs 27 to 29 and 31).
- H3: the points that a release changes come from the equivalence checker between both releases' synthesis netlists. It gives release 1.1's 17 points, the release 1.1 ECO rebuilds byte for byte, and the release 1.2 revision stage takes its 2 points from it (run 30).
- REVISION 0x00000102 in metal alone: 2 loads moved, 14 nets routed again, no cell added, removed, moved or resized; sign-off's equivalence proves the result against the release 1.2 synthesis and its gate-level runs read the new value (runs 30 and 31).

Open, and listed here as weaknesses:
- H2: the same five of the tile's 102 model figures, input setup at the typical and fast corners, miss the hand-off comparison by 6 to 7 ps, because the models lump the 66 fF of wire at the tile's `clk` pin. Only a buffer at the pin removes it, which changes the tile's cells, and release 1.2 adds fill alone. They are listed in `signoff/model_misses` (run 31).
- Fill is timed as grounded metal, the upper bound; floating fill's real effect and crosstalk through it are not analysed. With it the flat setup margin is +0.101 ns and lasts to 4.2% more wire capacitance. The own timing reads the kit's cell library of revision 0.1.4, while sign-off reads the flow platform's copy of 0.1.3, on which the tile's worst path has +0.375 ns without fill.
- The tile's Metal2 and Metal3 are 1.5 and 1.4 points over the 35% minimum, at the kit's least fill distance of 0.42 um, so any later change to the tile's routing must be filled and measured again. Metal3 fill takes no extra distance from clock nets.
- Six mutants survive while the bars pass (G2). Release 1.1's RTL asserts each load condition that they break, and each assertion fires on its mutant made by hand, but sign-off's mutant runs read the RTL without assertions and simulate a flattened netlist, so no RTL assertion can catch a mutant there (run 24).
- The top uses 53.3% of its own area against the specification's 52%, since the outline was frozen before the result output grew (runs 20 and 24).
- The top's west side strip is 70 um, not the plan's 40 um, because tile 0's west inputs and the pixel stream share it (run 04).
- The RTL checks are not full proofs: at the top 3 of 23,804 compare points (bits 5 to 7 of the sequencer's head entry), and in the tile 103 of 4,025 (bits of the PE row 0 MAC's product, among others), rest on 20,000 random cycles; the equivalence checks of both levels pass in function mode (scan_en and test_mode at 0, scan outputs not compared).
- The APB bridge starts a transfer on `apb_sel` and leaves `apb_enable` unread, so it relies on the master keeping to the APB protocol.
- The simulator that runs the bench at sign-off does not always evaluate a netlist's gates again when a class writes an interface member that they read (run 13); the bench's top module therefore copies every design input from the interface, and a bench change that lets the design read the interface directly would bring the fault back.
- The stream rates are checked only with no kernel running, since the interface does not say which bank cycles a kernel holds (run 17).
- A metal-only change through the spare cells has not been tried; the revision of release 1.2 went through the revision tie cells.

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks: the release's sources, sign-off's lock, design, bench, coverage and mutants groups on both levels, the tile through placement with its flow and floorplan checks and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | each release's layouts from committed files: release 1.0 in `build/tile` and `build/top`, release 1.1's ECO in `build/top_eco`, release 1.2 in `build/tile_fill` and `build/top_fill` |
| `make place-tile`, `make route-tile`, `make gds-tile`, `make views-tile` | the tile's flow stages |
| `make place-top` | synthesis and placement of the frozen release 1.0 top |
| `make release-source`, `make release-source RELEASE=r1.1` | the release 1.2 sources in `build/r1.2` (the patches of `eco/r1.1` and `eco/r1.2`), and those of release 1.1 in `build/r1.1` |
| `make eco-top`, `make frozen-except` | the release 1.1 ECO of the routed release 1.0 top in `build/top_eco`, and the cells that it removes, written into `signoff/r1.1/vpa_top.toml` |
| `make revision-top`, `make revision-points-fails` | the release 1.2 revision in metal on the routed release 1.1 top into `build/top_rev`, and the changed-point reader failing on bad inputs |
| `make fill-tile`, `make fill-top` | the fill of the routed tile into `build/tile_fill`, and of the revised top into `build/top_fill` |
| `make fill-parasitics`, `make own-fill-timing`, `make fill-margin`, `make fill-views`, `make fill-models` | the extraction of both filled levels with the fill grounded, their timing and the flat timing on it, the margin against added wire capacitance, the timing models with fill and their comparison with the layouts |
| `make own-checks`, `make own-checks-fail` | the project's own checks beside sign-off, and each one failing on a bad input |
| `make signoff` | every level from a clean checkout to GDS, release 1.0 and the release 1.1 ECO under the revision and the fill, both whole sign-off runs, then the own checks |
| `make handoff` | the hand-off views of both filled levels in `build/handoff/`: GDS, LEF, Liberty at each corner written with the fill, netlist, SPEF at each extraction corner with the fill grounded and standalone constraints for each mode, each read back and checked, with the reports in `build/handoff/reports/` |
| `signoff run signoff/vpa_tile.toml`, `signoff run signoff/vpa_top.toml` | one level's whole sign-off run of release 1.2 (release 1.1's configurations are in `signoff/r1.1/`) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. The extraction with fill runs in OpenROAD, and the fill and GDS steps in KLayout. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and fill
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/integration.rst](doc/integration.rst): integration notes for the SoC: views, outline, pins, power, fill and density, clocks, resets, scan, budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
