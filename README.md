# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed release 1.1 top](runs/vpa_top.png)

## Release 1.1

This is release 1.1 of Kinghorn-VPA. It adds a read-only REVISION register at 0x014, reading 0x00000101, and is made by an ECO on the routed layout of release 1.0 (commit df1006c), as a released block changes. Release 1.0's RTL, bench and scripts stay as frozen, so `make` still builds release 1.0's layout from committed files into `build/top`. The release 1.1 RTL and bench are that RTL with the patches of `eco/r1.1` applied to a copy (`make release-source`), and `make eco-top` runs the ECO stages of `flow/eco` on the routed release 1.0 top into `build/top_eco`. The tiles do not change.

The ECO copies the new fan-in cones of the 17 registers that REVISION changes into the routed top and removes the 182 cells that then drive nothing, puts a buffer beside every input pin that loaded its driver beyond 10 fF, adds a pool of 147 spare cells, and routes only the touched nets. Sign-off compares the result with the release 1.0 layout in its frozen check: 585 cells added, 182 removed, none moved or resized, pins, pin order and outline unchanged. Its equivalence check proves the patched layout equal to the synthesized release 1.1 RTL.

Release 1.1 is commit 3297c8f. From a clean checkout of it, `make signoff` rebuilt both levels, the frozen release 1.0 top (byte for byte the routed DEF of release 1.0) and the ECO, gave SIGNOFF PASS on `vpa_tile` (29 checks) and `vpa_top` (32 checks, the frozen check and the record included) and passed the own checks, 10 of 10; `make handoff` then passed, and `signoff run --release` gave SIGNOFF PASS on both levels (run 25). Nothing is open at sign-off: `signoff/pending` is empty. The figures below are those of run 24 (commit 4ca0340), which built the same layouts byte for byte, and run 25 repeated every one of them. Later commits change only documents and records.

The hand-off views are built by `make handoff` into `build/handoff/` and read back there. The integration notes for the SoC are in [doc/integration.rst](doc/integration.rst).

| target | limit | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.5 ns | tile WNS +0.375 ns; top WNS +0.883 ns; flat, tiles and top together, +0.168 ns | run 24 |
| hold, fast corner | 0 ns | tile +0.091 ns; top +0.086 ns; flat +0.076 ns | run 24 |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`) | run 24, workload run |
| LOAD and DRAIN rates | one word per cycle | 1.000 and 1.000 words per cycle, alone with the partner ready | run 24, workload run |
| cells | about 98,000 | release 1.0: 87,817 at synthesis, 119,378 routed; release 1.1 adds 585 to the top and removes 182 | runs 20 and 24 |
| insertion delay, with OCV | 4.6 ns | 2.440 ns from the clk pin to any flop, tiles included | run 24, own clock check |
| skew, with OCV | 0.6 ns | 0.501 ns over the whole domain | run 24, own clock check |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 57.2%, 2.115:1 (420.00 x 888.30 um, 373,086 um2) | run 24 |
| top utilization, aspect | 52%, about 1.5:1 | 53.3% of the top's own area, 1.49:1 (2747.04 x 1844.64 um, 5,067,300 um2) | run 24, own floorplan check |
| channels | 20 um | 19.68 um | run 20, floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | run 20, floorplan check |
| hold buffers | under 8% of cell area | tile 0.36%, top 4.33% | run 24, own hold-share check |
| input capacitance | 20 fF, the SoC's load | at most 18.2 fF (`clk`) in the slow model | run 24, hand-off |
| power on the workload | none set | top 53.68 mW with each tile at its own 4.72 mW (typical corner) | run 24 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.014%, top 0.215% (VDD) on the workload; both levels added 0.229% | run 24, own IR check |
| TopMetal2 | none | none in either GDS | run 24, own check |
| fill and density | the kit's density rules, after the SoC's fill | no fill in either GDS and no layer over a maximum; alone, Metal1 to Metal5, both top metals and global Activ are under their minimums | runs 22 and 24, own density check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | run 24, own scan check |
| coverage | 90% of lines and branches | tile 99.3% and 98.7%, top 99.8% and 99.5% | run 24 |
| mutants | 26 of 30 and 14 of 20 in control | tile 29 and 17, top 28 and 20 | run 24 |

Closed at this release:
- The REVISION register, in the interface, the bench's register model and every run that reads the registers, and at the netlist in the gate-level runs (run 24).
- G1: both levels' timing models are written from sign-off's extraction of each corner, and the top's ECO and sign-off read the tile's models so written. The top's models agree with the flat timing within 11 ps at all three corners (runs 23 and 24).
- G3: the integration notes state that the block is unfilled, which density rules were checked, what the SoC's fill must do and the block's margin against it (run 22).
- G4: every input presents at most 20 fF, since a buffer stands beside each input pin that carried a long wire (run 24).

Open, and listed here as weaknesses:
- Five of the tile's 102 model figures, input setup at the typical and fast corners, miss the hand-off comparison by 6 to 7 ps, because the models lump the wire at the tile's `clk` pin. The tile does not change in release 1.1, so they are listed in `signoff/model_misses` (run 23).
- Six mutants survive while the bars pass (G2). Release 1.1's RTL asserts each load condition that they break, and each assertion fires on its mutant made by hand, but sign-off's mutant runs read the RTL without assertions and simulate a flattened netlist, so no RTL assertion can catch a mutant there (run 24).
- The block is handed off without fill, and sign-off did not check density. 10% more capacitance on every wire takes the flat setup margin from +0.168 to -0.065 ns. The flat timing reads the kit's cell library of revision 0.1.4, while sign-off reads the flow platform's copy of 0.1.3, on which the same tile path has +0.375 ns (run 22).
- The top uses 53.3% of its own area against the specification's 52%, since the outline was frozen before the result output grew (runs 20 and 24).
- The top's west side strip is 70 um, not the plan's 40 um, because tile 0's west inputs and the pixel stream share it (run 04).
- The RTL checks are not full proofs: at the top 3 of 23,804 compare points (bits 5 to 7 of the sequencer's head entry), and in the tile 103 of 4,025 (bits of the PE row 0 MAC's product, among others), rest on 20,000 random cycles; the equivalence checks of both levels pass in function mode (scan_en and test_mode at 0, scan outputs not compared).
- The ECO finds the registers that the new RTL changes by random simulation of both netlists. Sign-off's equivalence check proves the result, but a change that random values rarely reach would show only there.
- The APB bridge starts a transfer on `apb_sel` and leaves `apb_enable` unread, so it relies on the master keeping to the APB protocol.
- The simulator that runs the bench at sign-off does not always evaluate a netlist's gates again when a class writes an interface member that they read (run 13); the bench's top module therefore copies every design input from the interface, and a bench change that lets the design read the interface directly would bring the fault back.
- The stream rates are checked only with no kernel running, since the interface does not say which bank cycles a kernel holds (run 17).
- A metal-only change through the spare cells has not been tried. One through the revision tie cells was tried on a scratch copy of the layout: it changed two nets and no base layer (run 26).

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks: the release's sources, sign-off's lock, design, bench, coverage and mutants groups on both levels, the tile through placement with its flow and floorplan checks and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make place-tile`, `make route-tile`, `make gds-tile`, `make views-tile` | the tile's flow stages |
| `make place-top` | synthesis and placement of the frozen release 1.0 top |
| `make release-source`, `make eco-top` | the release 1.1 sources in `build/r1.1`, and the ECO of the routed release 1.0 top in `build/top_eco` |
| `make frozen-except` | the cells that the ECO removes, written into the `[frozen]` table of `signoff/vpa_top.toml` |
| `make own-checks`, `make own-checks-fail` | the project's own checks beside sign-off, and each one failing on a bad input |
| `make signoff` | every level from a clean checkout to GDS and views, the top through its ECO, both whole sign-off runs, then the own checks |
| `make LEVEL=vpa_tile signoff-views`, `make LEVEL=vpa_top signoff-views` | each level's timing models at the three corners, written from sign-off's extraction of each into `signoff_views/` of the routed folder (for the top `TOP_FINAL`, the ECO's `build/top_eco`) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at each corner, netlist, SPEF at each extraction corner and standalone constraints for each mode, each read back and checked, with the reports in `build/handoff/reports/` |
| `signoff run signoff/vpa_tile.toml`, `signoff run signoff/vpa_top.toml` | one level's whole sign-off run |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/integration.rst](doc/integration.rst): integration notes for the SoC: views, outline, pins, power, clocks, resets, scan, budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
