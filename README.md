# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed top](runs/vpa_top.png)

## Status

The tile is signed off: its whole sign-off run gives SIGNOFF PASS (run 11). The top is routed to GDS, and in its whole sign-off run (run 12, SIGNOFF OPEN) its timing, layout, structure, crossings, equivalence, RTL, DRC, LVS, levels and mutants checks pass. The top is not signed off: the bench fails in sign-off's netlist simulation of the top, so gate simulation, power and IR drop stay open (`signoff/pending`), and the design as a whole is not signed off. The RTL bench, coverage and mutants pass on both levels.

Figures are from commit 627e1f4 and the runs named; the own scripts are `make own-checks`.

| target | limit | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.5 ns | tile WNS +0.375 ns; top WNS +0.77 ns; flat, tiles and top together, +0.168 ns | runs 11, 07; own flat timing |
| hold, fast corner | 0 ns | tile +0.091 ns; top +0.090 ns; flat +0.068 ns | runs 11, 07; own flat timing |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`) | bench, workload run |
| cells | about 98,000 | 87,106 at synthesis (six tiles of 12,104 and 14,482 in the top) | run 00 |
| insertion delay, with OCV | 4.6 ns | 2.485 ns from the clk pin to any flop, tiles included | own clock check |
| skew, with OCV | 0.6 ns | 0.579 ns over the whole domain | own clock check |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 57.2%, 2.115:1 (420 x 888.3 um) | run 11 |
| top utilization, aspect | 52%, about 1.5:1 | 56.1% of the top's own area, 1.55:1 (2747 x 1769 um) | own floorplan check |
| channels | 20 um | 19.68 um | floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | floorplan check |
| hold buffers | under 8% of cell area | tile 0.36%, top 4.83% | own hold-share check |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.014% on the workload (sign-off); sum of both levels 0.65% at a default activity (estimate) | run 11; own IR check |
| TopMetal2 | none | none in either GDS | own check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | own scan check |

Weaknesses found and not yet closed:
- The top's netlist simulation fails while its RTL passes and the netlist is proved equal to the RTL; the cause is open (see `signoff/pending`).
- Mutants that survive while the bars pass: the second stages of the APB bridge's reset synchronizer and of the configuration request synchronizer left without reset (neither shows at the specified minimum reset lengths; a bench check on `apb_ready` during `presetn` catches the first in RTL simulation but fails sign-off's mutant build with no mutant on, so it is not in the bench), the SRAM pin registers' reset held inactive (one write may then complete during the reset's assertion, which the interface allows), the tile's own shift clamp, and three clock-enable and MAC-issue mutants in the tile that change only which registers load.
- The result output holds four words, so a DRAIN sends about 0.56 words per cycle.
- The top's west side strip is 70 um, not the plan's 40 um, because tile 0's west inputs and the pixel stream share it (run 04).
- The APB bridge starts a transfer on `apb_sel` and leaves `apb_enable` unread, so it relies on the master keeping to the APB protocol.

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks: sign-off's lock, design, bench and mutants groups on both levels, the tile through placement with its flow and floorplan checks and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make place-tile`, `make route-tile`, `make gds-tile`, `make views-tile` | the tile's flow stages |
| `make place-top` | synthesis and placement of the top |
| `make own-checks`, `make own-checks-fail` | the project's own checks beside sign-off, and each one failing on a bad input |
| `signoff run signoff/vpa_tile.toml` | the tile's whole sign-off run |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
