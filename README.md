# Kinghorn-VPA

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. Twenty-four processing elements in four rows and six columns run Harris corners, optical flow, stereo matching and CNN layers as SIMD kernels on 4x6-pixel blocks. Each column is a hard partition, `vpa_tile`, placed six times in the top, `vpa_top`, which also holds eight 256x64 SRAM banks, the sequencer, the stream ports and the APB configuration registers.

![routed release 1.4 top, fill not drawn](runs/vpa_top.png)

## Release 1.4

This is release 1.4 of Kinghorn-VPA, the first change made through the top's spare cells. The routed release 1.3 top is changed in metal alone: the APB bridge's request registers (`write`, `addr`, `wdata`) lose their reset, so that `presetn` can no longer change an access that the compute domain is performing (K1), STATUS no longer shows a kernel counted in DONE while KBUSY is still set (K3), and REVISION reads 0x00000104. Six spare gates of the `config` group drive the 43 released reset pins with a constant one, two spare multiplexers of the `sequencer` group make KBUSY, and the loads of REVISION bits 0 to 2 move between their tie cells: 8 spares, 31 nets routed again, no cell added, removed, moved or resized, and the top filled again (run 36). The interface now defines KCYCLES as the hardware counts it, with its exact value for each kernel class run alone (K2), and says what an access forwarded before `presetn` falls can still do. Sign-off reads the kit's technology, cell and SRAM LEF files as well as its Liberty files (K5). The tiles are release 1.3's.

The top's `[frozen]` table holds ports, netlist but for the 49 cells whose connections the change alters, placement, base layers, pins, pin order, outline, TopVia2 and TopMetal2 to the routed release 1.3 top with its fill, and its goals hold cells added, removed, moved and resized at 0. Sign-off's equivalence check proves the changed netlist equal to release 1.4's RTL synthesized again. An own reset-domain check fails on release 1.3's top, naming the 43 request registers, and passes on release 1.4's; the bench's new checks fail on release 1.3's RTL where the findings say (run 36). The tile's `[frozen]` table still holds its ports, pins, pin order and outline to the routed release 1.2 tile.

Release 1.4 is commit 734ab5a. From a clean checkout of it, `make signoff` built releases 1.0 to 1.3 (every layout byte for byte as released), showed the reset-domain check and the bench's new checks failing on release 1.3, built release 1.4's change through the spares and the top's fill, and gave SIGNOFF PASS on `vpa_tile` (30 checks, the record included) and `vpa_top` (32 checks, the frozen check, goals and record included); the own checks passed, 12 of 12. `make handoff` then passed with no model figure off, `signoff run --release` gave SIGNOFF PASS on both levels, and both whole runs repeated with `--record` left the record as it was (run 37). Nothing is open at sign-off: `signoff/pending` is empty. The figures below come from that run unless another is named; later commits change documents and records only.

Which figures include fill: sign-off's extraction leaves fill shapes out (run 28), so sign-off's timing, power and IR figures are without fill, except that the top's sign-off times the tiles through the tile's models written with fill. The own checks `make own-fill-timing`, `make fill-margin` and the hand-off's models and SPEF files repeat sign-off's extraction with every fill shape as grounded metal, an upper bound for floating fill. `make own-flat-timing` and the clock checks are without fill.

The hand-off views are built by `make handoff` into `build/handoff/` and read back there. The integration notes for the SoC are in [doc/integration.rst](doc/integration.rst).

| target | limit | measured | source |
|---|---|---|---|
| compute clock, slow corner, 5% OCV | 7.5 ns | sign-off on the kit's library and LEF files, without fill: tile WNS +0.529 ns, top +0.645 ns. With the fill grounded: tile +0.433 ns, top +0.578 ns, flat +0.433 ns; at 10% more wire capacitance tile +0.223 ns, top and flat +0.219 ns, lasting to about 21% (tile) and 15.9% (top and flat) | run 37 |
| hold, fast corner | 0 ns | sign-off, without fill: tile +0.081 ns, top +0.076 ns. With fill grounded: tile, top and flat +0.083 ns | run 37 |
| shift mode | setup and hold positive | with fill grounded: setup +1.825 ns at the top and flat, hold as in the functional mode | run 37 |
| 3x3 convolution, 64 blocks | 700 cycles | 662 cycles (`FIGURE conv3x3_cycles`), KCYCLES as the interface defines it | run 37, workload run |
| LOAD and DRAIN rates | one word per cycle | 1.000 and 1.000 words per cycle, alone with the partner ready | run 37, workload run |
| cells | about 98,000 | release 1.0: 87,817 at synthesis, 119,378 routed. Release 1.3 and 1.4: tile 12,653 at synthesis and 14,843 routed; six tiles and the top 121,083 routed | runs 20, 24, 33 and 37 |
| insertion delay, with OCV | 4.6 ns | 2.422 ns from the clk pin to any flop, tiles included, without fill; 2.487 ns with the fill grounded | run 37, own clock check |
| skew, with OCV | 0.6 ns | 0.479 ns over the whole domain, without fill; 0.527 ns with the fill grounded | run 37, own clock check |
| tile utilization, aspect | 58%, 2.0 to 2.2:1 | 58.7%, 2.115:1 (420.00 x 888.30 um, 373,086 um2, release 1.2's outline) | run 37, own floorplan check |
| top utilization, aspect | 52%, about 1.5:1 | 53.3% of the top's own area, 1.49:1 (2747.04 x 1844.64 um, 5,067,300 um2) | run 37, own floorplan check |
| channels | 20 um | 19.68 um | run 20, floorplan check |
| pin alignment | east offsets equal west | every crossing net straight | run 20, floorplan check |
| hold buffers | under 8% of cell area | tile 0.18%, top 4.33% | run 37, own hold-share check |
| power on the workload | none set | top 57.14 mW with each tile at its own 5.47 mW (typical corner, without fill) | run 37 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.021%, top 0.234% (VDD) on the workload; both levels added 0.255% | run 37, own IR check |
| density | the kit's rules, global and per 800 um window | every filled layer within its range at both levels, globally and in every window: the tile's metal layers at 35.10% (Metal3) to 39.34% (Metal5), the top's at 37.62% (Metal5) to 44.49% (TopMetal1); TopMetal2 empty for the SoC | run 37, own density check |
| TopMetal2 | none | none in either GDS | run 37, own check |
| scan | 2 chains a tile, 4 at the top | 16 chains shift through the routed netlists | run 37, own scan check |
| coverage | 90% of lines and branches | tile 99.4% and 98.8%, top 99.8% and 99.6% | run 37 |
| mutants | 26 of 30 and 14 of 20 in control | tile 29 and 17, top 28 and 20 | run 37 |

Closed at this release:
- K1: the bridge's request fields have no reset, so an access forwarded before `presetn` falls takes its whole effect or none. The bench cuts a DESC3 write by `presetn` in each cycle of its crossing, and the reset-domain check (`make own-reset-domains`) fails any register that another domain samples without a synchronizer while an asynchronous reset clears it (run 36).
- K2: KCYCLES is specified as the hardware counts it, and the bench checks it exactly for 28 kernels of every class run alone (run 36).
- K3: in every cycle an operation that DONE counts has its busy bit clear; the bench reads STATUS in every cycle around the end of a kernel, two kernels together, a LOAD, a DRAIN and a NOP (run 36).
- K4: the tools' own messages of run 33 stand in the tools manual, and the record states them in its own words.
- K5: sign-off reads the kit's LEF files; every check passed with them, so no item is pending for the tool (runs 36 and 37).
- A metal-only change through the spare cells, listed as untried at release 1.3, is made and signed off (run 36).

Open, and listed here as weaknesses:
- Fill is timed as grounded metal, the upper bound; floating fill's real effect and crosstalk through it are not analysed.
- The tile's Metal3 is only 0.10 points over the 35% minimum at the kit's least fill distance of 0.42 um, and Metal3 fill takes no extra distance from clock nets, so any later change to the tile's routing must be filled and measured again.
- The tile's utilization is 58.7% against the specification's 58%, since release 1.3's copies, hold repair and spares came into release 1.2's outline.
- The bench's checks that look inside the design (the request fields never change as `presetn` falls, and each STATUS read lands in the cycle it is meant for) run only in `make bench-probes`, since sign-off builds the bench without them; sign-off's runs rest on the synchronizers' constant latency for the cycle of each read. Zero-delay simulation cannot show a partial asynchronous clear, so the mixed value of K1 itself rests on the reset-domain check and on reasoning. The STATUS sweeps do not cover a LOAD or DRAIN beside a kernel, QUEUED while another operation waits, or stalled streams (run 36).
- The reset-domain check recognizes synchronizers by their structure, sees nothing inside the tiles and SRAMs, and stops at a clock multiplexer. It allows the read response (`u_config.rdata`, `u_config.error`), which the compute reset clears while the bridge may capture it, because the bridge then answers with an error (run 36).
- After power-up the request fields are unknown until the first APB access; three buffers of the bridge's reset tree drive nothing since release 1.4, because no cell may be removed in metal.
- Six mutants survive while the bars pass (G2). Release 1.1's RTL asserts each load condition that they break, but sign-off's mutant runs read the RTL without assertions and simulate a flattened netlist (run 24).
- The top uses 53.3% of its own area against the specification's 52%, since the outline was frozen before the result output grew (runs 20 and 24).
- The top's west side strip is 70 um, not the plan's 40 um, because tile 0's west inputs and the pixel stream share it (run 04).
- The RTL checks are not full proofs: at the top 3 of 23,804 compare points, and in the tile 103 of 4,283 (bits of the PE row 0 MAC's product, among others), rest on 20,000 random cycles; the equivalence checks of both levels pass in function mode (scan_en and test_mode at 0, scan outputs not compared).
- The APB bridge starts a transfer on `apb_sel` and leaves `apb_enable` unread, so it relies on the master keeping to the APB protocol.
- The simulator that runs the bench at sign-off does not always evaluate a netlist's gates again when a class writes an interface member that they read (run 13); the bench's top module therefore copies every design input from the interface.
- The stream rates are checked only with no kernel running, since the interface does not say which bank cycles a kernel holds (run 17).
- `make fill-keepout` still reads release 1.1's layouts for its timing without fill. The keep-out lists of releases 1.3 and 1.4 follow from its rule by hand instead, and stay empty (runs 35 and 37).

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks: the release's sources, sign-off's lock, design, bench, coverage and mutants groups on both levels, the bench's checks inside the design on release 1.4 and failing on release 1.3, the tile through placement with its flow and floorplan checks and their failures on bad inputs, equivalence of the placed tile with the RTL, and the early sign-off of both levels |
| `make release-1.0` to `make release-1.4` | each release's layouts from committed files: release 1.0 in `build/tile` and `build/top`, release 1.1's ECO in `build/top_eco`, release 1.2 in `build/tile_fill` and `build/top_fill`, release 1.3 in `build/tile13_fill` and `build/top13_fill`, release 1.4 in `build/top14_fill` with release 1.3's tiles |
| `make place-tile`, `make route-tile`, `make gds-tile`, `make views-tile` | the release 1.0 tile's flow stages |
| `make place-top` | synthesis and placement of the frozen release 1.0 top |
| `make release-source`, `make release-source RELEASE=r1.3` | the release 1.4 sources in `build/r1.4` (the patches of `eco/r1.1` to `eco/r1.4`), and those of an earlier release in its own folder |
| `make eco-top`, `make frozen-except` | the release 1.1 ECO of the routed release 1.0 top in `build/top_eco`, and the cells that it removes, written into `signoff/r1.1/vpa_top.toml` |
| `make revision-top`, `make revision-points-fails` | the release 1.2 revision in metal on the routed release 1.1 top into `build/top_rev`, and the changed-point reader failing on bad inputs |
| `make tile-1.3`, `make tile-changes-1.3`, `make tile-changes-fails` | the revised tile from synthesis to GDS and views in `build/tile13`, its comparison with release 1.2's tile in the equivalence checker, and both comparisons failing on a netlist whose copy loads another bit |
| `make revision-top-1.3` | the release 1.3 revision in metal on the routed release 1.2 top into `build/top_rev13` |
| `make top-1.4` | release 1.4's change through the spare cells on the routed release 1.3 top into `build/top14`: changed points, their mapping, the spare stage and the table of spares used in `build/top14/reports/spares.txt` |
| `make bench-probes`, `make bench-probes-r1.3`, `make reset-domains-r1.3` | the bench's checks inside the design (request fields across `presetn`, the cycle of each STATUS read) on release 1.4's RTL, the same runs failing on release 1.3's, and the reset-domain check failing on release 1.3's top |
| `make fill-tile`, `make fill-top`, `make fill-tile-1.3`, `make fill-top-1.3`, `make fill-top-1.4` | the fill of release 1.2's tile and top into `build/tile_fill` and `build/top_fill`, of release 1.3's into `build/tile13_fill` and `build/top13_fill`, and of release 1.4's top into `build/top14_fill` |
| `make fill-parasitics`, `make own-fill-timing`, `make fill-margin`, `make fill-views`, `make fill-models` | the extraction of both filled levels with the fill grounded, their timing and the flat timing on it, the margin against added wire capacitance, the timing models with fill and their comparison with the layouts |
| `make own-checks`, `make own-checks-fail` | the project's own checks beside sign-off, and each one failing on a bad input |
| `make signoff` | every level from a clean checkout to GDS: release 1.0, the release 1.1 ECO, the release 1.2 revision and fill, the release 1.3 tile and its fill, the tile's sign-off, the release 1.3 revision and fill of the top with its reset-domain and bench failures, release 1.4's change through the spares and the top's fill, the top's sign-off, and the own checks |
| `make handoff` | the hand-off views of both filled levels in `build/handoff/`: GDS, LEF, Liberty at each corner written with the fill, netlist, SPEF at each extraction corner with the fill grounded and standalone constraints for each mode, each read back and checked, with the reports in `build/handoff/reports/` |
| `signoff run signoff/vpa_tile.toml`, `signoff run signoff/vpa_top.toml` | one level's whole sign-off run of release 1.4 (the configurations of releases 1.1 to 1.3 are in `signoff/r1.1/` to `signoff/r1.3/`) |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`. The extraction with fill runs in OpenROAD, and the fill and GDS steps in KLayout. `build/` is made by the flow and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and fill
- [doc/interface.rst](doc/interface.rst): ports, operation word, registers, ordering and resets
- [doc/integration.rst](doc/integration.rst): integration notes for the SoC: views, outline, pins, power, fill and density, clocks, resets, scan, budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/table.rst](runs/table.rst): the run table, with a record of each run that decided something
