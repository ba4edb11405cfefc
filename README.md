# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed top](runs/vpa_top.png)

## Release 1.0

This is release 1.0 of Kinghorn-VPA, commit df1006c. Both levels are signed off at the RTL frozen for it, on their frozen outlines. From a clean checkout of df1006c, `make signoff` rebuilt both levels to GDS and views, gave SIGNOFF PASS on `vpa_tile` (29 checks) and `vpa_top` (31 checks, the record and the die-area goals compared) and passed the own checks beside sign-off, 9 of 9; `make handoff` then passed, and `signoff run --release` gave SIGNOFF PASS on both levels (run 21). Nothing is open at sign-off: `signoff/pending` is empty. The figures below are those of run 20 (commit e88fdb9), which built the same layout and renewed `runs/signoff.csv`, and run 21 repeated every one of them. The layout was last changed by commit 40c9e19, and later commits change only documents and records.

The hand-off views are built by `make handoff` into `build/handoff/` and read back there (runs 18, 20 and 21). The integration notes for the SoC are in [doc/integration.rst](doc/integration.rst).

| target | limit | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.5 ns | tile WNS +0.375 ns; top WNS +0.915 ns; flat, tiles and top together, +0.168 ns | run 20 |
| hold, fast corner | 0 ns | tile +0.091 ns; top +0.086 ns; flat +0.076 ns | run 20 |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`) | run 20, workload run |
| LOAD and DRAIN rates | one word per cycle | 1.000 and 1.000 words per cycle, alone with the partner ready | run 20, workload run |
| cells | about 98,000 | 87,817 at synthesis, 119,378 routed (six tiles of 12,104 and 14,626, the top's own 15,193 and 31,622) | run 20 |
| insertion delay, with OCV | 4.6 ns | 2.440 ns from the clk pin to any flop, tiles included | run 20, own clock check |
| skew, with OCV | 0.6 ns | 0.501 ns over the whole domain | run 20, own clock check |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 57.2%, 2.115:1 (420.00 x 888.30 um, 373,086 um2) | run 20 |
| top utilization, aspect | 52%, about 1.5:1 | 53.1% of the top's own area, 1.49:1 (2747.04 x 1844.64 um, 5,067,300 um2) | run 20, own floorplan check |
| channels | 20 um | 19.68 um | run 20, floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | run 20, floorplan check |
| hold buffers | under 8% of cell area | tile 0.36%, top 4.36% | run 20, own hold-share check |
| power on the workload | none set | top 53.22 mW with each tile at its own 4.72 mW (typical corner) | run 20 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.014%, top 0.042% (VSS) on the workload; both levels added 0.056% | run 20, own IR check |
| TopMetal2 | none | none in either GDS | run 20, own check |
| fill and density | the kit's density rules, after the SoC's fill | no fill in either GDS and no layer over a maximum; alone, Metal1 to Metal5, both top metals and global Activ are under their minimums | run 22, own density check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | run 20, own scan check |
| coverage | 90% of lines and branches | tile 99.3% and 98.7%, top 99.8% and 99.5% | run 20 |
| mutants | 26 of 30 and 14 of 20 in control | tile 29 and 17, top 28 and 20 | run 20 |

Closed at this release: the stream rates (the result output holds the seven-cycle round trip of a read, and the bench fails a LOAD or DRAIN slower than one word per cycle), the skew margin (0.501 ns, was 0.591 ns, run 19), three of the nine surviving mutants (run 17), the hand-off views with their read-back checks (run 18), and the size as built (the specification, section Size).

Open, and listed here as weaknesses:
- Six mutants survive while the bars pass: the second stage of the configuration request synchronizer left without reset (cleared by the first clock edge of any reset of the specified length), one tile's register-file clock gate with its clock inverted (the entry loads the same value half a cycle early, which no kernel program reads), and four clock-enable, MAC-issue and register-file write mutants in the tile that change only which registers load. Sign-off's bench may not reach inside the design, so no assertion can catch them (run 17).
- The top uses 53.1% of its own area against the specification's 52%, since the outline was frozen before the result output grew (run 20).
- The timing models of both levels are now written from sign-off's extraction of each corner, and 10 of 162 figures still differ from the layouts' own timing by more than 5% and 5 ps, so `make handoff` fails (run 22, on the release-1.0 layout). All ten are input setup, at the top's `pix_*` and `res_ready` inputs and at four tile inputs, because the models give the wires at these pins and at the tile's `clk` pin as pin capacitance. The same cause reads hold at `pix_*` and `res_ready` up to 32 ps optimistic, and the integration notes give the margin to keep.
- The top's west side strip is 70 um, not the plan's 40 um, because tile 0's west inputs and the pixel stream share it (run 04).
- The RTL checks are not full proofs: at the top 3 of 23,804 compare points (bits 5 to 7 of the sequencer's head entry), and in the tile 103 of 4,025 (bits of the PE row 0 MAC's product, among others), rest on 20,000 random cycles; the equivalence checks of both levels pass in function mode (scan_en and test_mode at 0, scan outputs not compared).
- The APB bridge starts a transfer on `apb_sel` and leaves `apb_enable` unread, so it relies on the master keeping to the APB protocol.
- The simulator that runs the bench at sign-off does not always evaluate a netlist's gates again when a class writes an interface member that they read (run 13); the bench's top module therefore copies every design input from the interface, and a bench change that lets the design read the interface directly would bring the fault back.
- The block is handed off without fill, and sign-off did not check density. Its timing with the SoC's fill is not known: 10% more capacitance on every wire takes the flat setup margin from +0.168 to -0.065 ns (run 22).
- The stream rates are checked only with no kernel running, since the interface does not say which bank cycles a kernel holds (run 17).

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench and mutants groups on both levels, the tile through placement with its flow and floorplan checks and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make place-tile`, `make route-tile`, `make gds-tile`, `make views-tile` | the tile's flow stages |
| `make place-top` | synthesis and placement of the top |
| `make own-checks`, `make own-checks-fail` | the project's own checks beside sign-off, and each one failing on a bad input |
| `make signoff` | every level from a clean checkout to GDS and views, both whole sign-off runs, then the own checks |
| `make LEVEL=vpa_tile signoff-views`, `make LEVEL=vpa_top signoff-views` | each level's timing models at the three corners, written from sign-off's extraction of each into `signoff_views/` of the routed folder (for the top `TOP_FINAL`, `build/top` unless given) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at each corner, netlist, SPEF at each extraction corner and standalone constraints for each mode, each read back and checked, with the reports in `build/handoff/reports/` |
| `signoff run signoff/vpa_tile.toml`, `signoff run signoff/vpa_top.toml` | one level's whole sign-off run |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/integration.rst](doc/integration.rst): integration notes for the SoC: views, outline, pins, power, clocks, resets, scan, budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
