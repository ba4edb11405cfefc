# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed top](runs/vpa_top.png)

## Status

Both levels are signed off. From a clean checkout of commit f3b395f both levels were rebuilt to GDS and views and their whole sign-off runs gave SIGNOFF PASS, `vpa_tile` with 28 checks and `vpa_top` with 30 (run 16), and `make signoff` then passed end to end from a clean checkout of b80ec5a; `signoff/pending` is empty, and the own checks beside sign-off pass (`make own-checks`, 9 of 9). The top's outline is sized for 52% of its own area (run 15).

Figures are from commit f3b395f and run 16 (the flat timing and clock figures with sign-off parasitics at both levels); the tile's layout is that of runs 03 and 14, the top's that of run 15.

| target | limit | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.5 ns | tile WNS +0.375 ns; top WNS +1.027 ns; flat, tiles and top together, +0.168 ns | run 16 |
| hold, fast corner | 0 ns | tile +0.091 ns; top +0.095 ns; flat +0.077 ns | run 16 |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`) | bench, workload run |
| cells | about 98,000 | 87,106 at synthesis (six tiles of 12,104 and 14,482 in the top) | run 00 |
| insertion delay, with OCV | 4.6 ns | 2.630 ns from the clk pin to any flop, tiles included | run 16, own clock check |
| skew, with OCV | 0.6 ns | 0.591 ns over the whole domain | run 16, own clock check |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 57.2%, 2.115:1 (420.00 x 888.30 um, 373,086 um2) | run 16 |
| top utilization, aspect | 52%, about 1.5:1 | 51.7% of the top's own area, 1.49:1 (2747.04 x 1844.64 um, 5,067,300 um2) | run 16, own floorplan check |
| channels | 20 um | 19.68 um | floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | floorplan check |
| hold buffers | under 8% of cell area | tile 0.36%, top 4.10% | run 16, own hold-share check |
| power on the workload | none set | top 48.25 mW with each tile at its own 4.36 mW (typical corner) | run 16 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.014%, top 0.041% (VSS) on the workload; both levels added 0.054% | run 16, own IR check |
| TopMetal2 | none | none in either GDS | run 16, own check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | run 16, own scan check |
| coverage | 90% of lines and branches | tile 99.3% and 98.7%, top 99.8% and 99.5% | run 16 |

Weaknesses found and not yet closed:
- Mutants that survive while the bars pass: the second stage of the configuration request synchronizer left without reset (it does not show at the specified minimum reset length, since the clock runs through the reset), the SRAM pin registers' reset held inactive (one write may then complete during the reset's assertion, which the interface allows), the tile's own shift clamp, one tile's register-file clock gate with its clock inverted (an entry then takes its value half a cycle early, which no kernel program reads in that half cycle, and scan shift, which the RTL bench does not run), a needless bank read for EWISE shifts, and three clock-enable and register-file write mutants in the tile that change only which registers load.
- The result output holds four words, so a DRAIN sends about 0.56 words per cycle.
- The top's west side strip is 70 um, not the plan's 40 um, because tile 0's west inputs and the pixel stream share it (run 04).
- The skew over the whole domain is 0.591 ns against 0.6 ns, a margin of 9 ps; the taller top of run 15 added 12 ps to it.
- The RTL checks are not full proofs: at the top 3 of 23,210 compare points (bits 5 to 7 of the sequencer's head entry), and in the tile 103 of 4,025 (bits of the PE row 0 MAC's product, among others), rest on 20,000 random cycles; the equivalence checks of both levels pass in function mode (scan_en and test_mode at 0, scan outputs not compared).
- The APB bridge starts a transfer on `apb_sel` and leaves `apb_enable` unread, so it relies on the master keeping to the APB protocol.
- The simulator that runs the bench at sign-off does not always evaluate a netlist's gates again when a class writes an interface member that they read (run 13); the bench's top module therefore copies every design input from the interface, and a bench change that lets the design read the interface directly would bring the fault back.

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench and mutants groups on both levels, the tile through placement with its flow and floorplan checks and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make place-tile`, `make route-tile`, `make gds-tile`, `make views-tile` | the tile's flow stages |
| `make place-top` | synthesis and placement of the top |
| `make own-checks`, `make own-checks-fail` | the project's own checks beside sign-off, and each one failing on a bad input |
| `make signoff` | every level from a clean checkout to GDS and views, both whole sign-off runs, then the own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at each corner, netlist, SPEF and constraints |
| `signoff run signoff/vpa_tile.toml`, `signoff run signoff/vpa_top.toml` | one level's whole sign-off run |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
