Design review
=============

The plan was reviewed before design work by reviewers who worked concrete cases through it. The first round gave findings R1 to R13. A second round, from the requirements and the plan alone, gave cases S1 to S5. The signed-off design, read again at RTL freeze from its records, constraints and layouts, gave findings F1 to F3. Release 1.0, read again from its records and views, gave findings G1 to G4, which release 1.1 answers. Release 1.1, read again the same way, gave findings H1 to H3, which release 1.2 answers but for H2. Release 1.2, rebuilt from a clean checkout and read again, gave findings J1 to J3, which release 1.3 answers together with H2. Release 1.3's sources, read against the interface and the specification, and its records gave findings K1 to K5, which release 1.4 answers. Release 1.6, rebuilt from a clean checkout and read again, gave findings N1 to N5, which release 1.7 answers but for the utilization of N2, the skew's aims of N1 and the flat margin of N3. Release 1.7's sources, read against the interface, gave finding P1. Release 1.8's answer to it, a CNN sum register in every PE, was reviewed from the requirements, the specification and the interface alone, which gave P2 to P6. Release 1.8 answers them but for the utilization of P2. Each row gives the failing case, its severity, the fix, and the test or run that covers it. A row whose covering test or run has not yet passed says so.

The testbench runs are named by their ``+test`` plusarg. The run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A drain queued behind a convolution on the same region starts at once and sends stale words, and a stalled drain is overwritten by the next kernel.
     - serious
     - Operations take effect in acceptance order. The sequencer holds an operation whose address ranges meet a running one's (read after write, write after read, write after write), and a kernel holds its write range until its last bank write.
     - ``ordering``
   * - R2
     - Two copies of the configuration with different resets, and a toggle handshake that replayed or lost a write under ``presetn``.
     - serious
     - One copy of the registers, in the compute domain. Four-phase request and acknowledge. An access during compute reset ends at once with ``apb_slverr``. Either reset returns the handshake to idle, and the minimum reset lengths cover it.
     - ``resets``
   * - R3
     - An APB write of a new shift count landed in the middle of a queued convolution.
     - serious
     - The shift count is a field of the operation word, and descriptors are captured when the operation is accepted.
     - ``config``
   * - R4
     - Four 64-block strip regions are exactly one 3x3 kernel's working set, so streaming cannot overlap a kernel at that length.
     - serious
     - Regions are named by descriptors and placed by the host. The specification's memory plan gives each named kernel's regions at 32-block strips, where loads and drains overlap kernels, and the workload run measures the sustained rate.
     - ``workload``
   * - R5
     - Asynchronous assertion of ``rst_n`` changed SRAM inputs inside their sampling windows.
     - serious
     - SRAM pin registers take a reset applied on clock edges, one cycle ahead of the rest of the domain (see S2).
     - ``resets``; the top's sign-off timing groups (recovery and removal met, the SRAM pin registers on a synchronous reset), run 07
   * - R6
     - At three PE rows the word layout and the SRAM stacks no longer fit.
     - serious
     - ``PE_ROWS`` stays at four (see the first synthesis record), so the four-pixel word and the stacks over two tiles hold as planned.
     - first synthesis record; every bench run at four rows
   * - R7
     - The top cannot be 52% utilized and 1.5:1 with six tiles in a row.
     - serious
     - Tiles of 2.0:1 to 2.2:1, feeders in the tile band, side strips of about 40 um, and utilization over the top's own area. The aspect is reported with its figures.
     - floorplan check on the routed top: 2747.04 x 1844.64 um, 1.49:1, 51.7% of the top's own area, runs 15 and 16 (runs 04 and 07 had 1.55:1 at 56.1%)
   * - R8
     - An early SRAM clock tap used most of the skew budget.
     - serious
     - No tap. Each SRAM is clocked with its bank registers, and SRAM input hold is met with delay cells.
     - own clock check on the routed levels (insertion 2.630 ns, skew 0.591 ns) and hold-buffer share (top 4.10%, tile 0.36%), run 16
   * - R9
     - Write-back rounding wrapped at full scale, and shift counts of 40 or more were undefined.
     - minor
     - Rounding on 41 bits before saturation. Counts above 39 are taken as 39.
     - ``writeback``
   * - R10
     - The convolution time counted queueing behind an earlier operation.
     - minor
     - KCYCLES counts from the sequencer's start of the operation, and back-to-back kernels start with no idle cycle.
     - ``workload`` (``FIGURE conv3x3_cycles``)
   * - R11
     - The weight banks hold 256 taps and leave no cycle for reloading.
     - minor
     - Larger layers run in passes with KEEP and NOWB, and the weights are reloaded between passes.
     - ``cnn``
   * - R12
     - SRAM enable setup times were called negative, and the fast SRAM model is at -55 C.
     - minor
     - Every SRAM input is registered beside the SRAM, and fast-corner SRAM figures are marked as estimates.
     - sign-off timing at the slow and fast corners, tile run 11 and top run 07
   * - R13
     - The insertion budget gave two figures for one check.
     - minor
     - The budget table gives nominal figures and the limit once.
     - own clock check (one figure for each limit)
   * - S1
     - A convolution followed by a CNN operation on other regions: the CNN's activation reads and the convolution's last result writes need the same single-port bank in one cycle, and neither can wait.
     - serious
     - The sequencer reserves every kernel bank cycle ahead, across operations, and issues idle micro-operations until a micro-operation's accesses fit. Streams use only free cycles.
     - ``ordering``
   * - S2
     - Asserting ``rst_n`` during a bank write: the registers feeding the SRAM pin registers clear at slightly different times, and an enabled write lands at a partly cleared address.
     - serious
     - ``rst_n`` is synchronized, the SRAM pin registers are reset synchronously first, and the rest of the domain one cycle later.
     - ``resets``
   * - S3
     - Planes written by a kernel cannot supply the halo rows of the next kernel, since the plan allowed one halo read per block and a packed halo word.
     - serious
     - Each source descriptor names the strips above and below, and the sequencer reads both halo words of every column (two reads per block).
     - ``harris``
   * - S4
     - A drain names a descriptor that the host rewrites after the drain was accepted but before it started.
     - serious
     - Descriptors are captured with the operation at acceptance.
     - ``config``
   * - S5
     - ALU overflow is undefined, and a wrapped absolute difference makes the worst stereo match look best.
     - serious
     - Add, subtract and absolute difference are computed on 17 bits and saturated to 16 bits.
     - ``writeback``
   * - F1
     - A DRAIN with ``res_ready`` held at 1 sent about 0.56 words per cycle, because the result output held four words against a seven-cycle round trip from a read's claim to its word leaving. The streaming workload was bound by it (1,333 cycles for three 64-block strips).
     - serious
     - The stream rates are given in the interface (one word per cycle with the partner ready and no kernel holding the bank cycle), and the result output holds seven words. The three 64-block strips then take 1,051 cycles and the 32-block strips 330 (were 380).
     - ``workload``: a LOAD and a DRAIN alone of 1, 3 and 64 blocks, of column and weight regions, and a LOAD beside a DRAIN, each in N consecutive cycles (``FIGURE load_words_per_cycle`` and ``drain_words_per_cycle``, 1.000). The check fails on the four-word result output (run 17).
   * - F2
     - The skew over the ``clk`` domain was 0.591 ns against 0.6 ns with sign-off's parasitics. The top's own registers spread 0.33 ns late (budget 0.1 ns), the tile pins 0.09 ns (budget 0.05 ns), and the derates on 2.6 ns of insertion add about 0.25 ns. The buffer at each tile pin clocked the tiles' registers up to 0.1 ns after the top's latest.
     - moderate
     - The tile pin buffers are gone, and the tree is balanced after it is built: each leaf driver and tile pin clocked more than 0.1 ns before the latest sink takes a buffer in front of its clock input. Skew 0.501 ns, insertion 2.440 ns. Eight layouts were tried.
     - own clock check (runs 19 and 20)
   * - F3
     - Nine mutants survived while the bars passed: the SRAM pin registers' reset held inactive, a needless bank read for EWISE shifts, the tile's shift clamp, the configuration request synchronizer's second stage without reset, a register-file clock gate on the wrong edge, and four clock-enable, MAC-issue and register-file write mutants in the tile.
     - moderate
     - New checks at the ports catch three. The other six change no port, register value or result under the specification, and stay listed with the reason for each (run 17). The design is not changed for them.
     - ``resets`` (a LOAD cut by ``rst_n``), ``writeback`` (shift counts of 40 and 63), ``workload`` (KCYCLES per block of CONV3X3 and the EWISE shifts run alone); mutants run 17
   * - G1
     - Both levels' timing models were written from the flow's single extraction at nominal RC for every corner. Against flat timing on sign-off's parasitics, the top's slow model read the pixel outputs up to 0.2 ns early and the fast model gave hold figures optimistic, and the top's own flow and sign-off read the tile through models written the same way.
     - serious
     - Each corner's model of both levels is written from that corner's sign-off extraction, and the release 1.1 ECO and the top's sign-off read the tile's models so written. ``make handoff`` compares both levels' models with their own timing at the slow, typical and fast corners and fails a figure off by more than 5% and 5 ps. The top's models now agree within 11 ps at every corner. Five of the tile's 102 figures miss by 6 to 7 ps at the typical and fast corners, because the models lump the 63 fF of wire at the tile's ``clk`` pin. The tile does not change in release 1.1, so they are listed with their cause.
     - ``make handoff`` (runs 23 and 24)
   * - G2
     - The six surviving mutants were said to be beyond any check, because sign-off's bench may not reach inside the design. Assertions in the RTL were not tried.
     - moderate
     - The specification now gives the load condition of each tile register. Release 1.1's RTL asserts the conditions that the mutants break, and each assertion fires on its mutant made by hand. Sign-off's mutant runs read the RTL without assertions and simulate a flattened netlist, so the six still survive and stay listed with that reason. The design is not changed for them.
     - RTL bench runs with the assertions (run 24); mutants unchanged at 28 of 30 and 20 of 20 (top), 29 of 30 and 17 of 20 (tile)
   * - G3
     - The integration notes did not say whether the block is filled, which density rules were checked, or what the SoC's fill must do over it.
     - moderate
     - The notes state that the GDS holds no fill, that sign-off checked the fill spacing rules but no density rule, the density of every layer against the kit's rules, what the chip-level fill must do, and the block's slack with 10% more wire capacitance. ``make own-density`` fails a layer over a maximum.
     - run 22, ``make own-density``
   * - G4
     - The ``pix_*`` inputs presented up to 202 fF and ``res_ready`` 182 fF, about ten times the op stream's, because the wires from the south corners up the side strips hung on the pins. The SoC had to drive them with ``sg13g2_buf_4`` or stronger, and the models lumped the wire into the pin capacitance.
     - moderate
     - The release 1.1 ECO puts a buffer beside each data input pin whose load exceeds 10 fF, and beside a clock pin over 20 fF, 98 in all. Every input now presents at most 18.2 fF (``clk``) in the slow model, against the specification's 20 fF.
     - run 24, the models' input capacitance in ``make handoff``
   * - H1
     - The integration notes left the block's own paths to be closed by the SoC under its fill. The SoC's fill at the kit's minimum spacing adds over 7% to wire capacitance, which takes the flat setup slack negative (-0.065 ns at 10%, run 22), and nothing outside a hard block can repair a path inside it.
     - serious
     - Both levels carry their own fill on every layer that they own, at distances from the wires chosen for timing, and meet the kit's density rules with it. Sign-off's extraction leaves fill out, so the project's own extraction takes each fill shape as grounded metal, and both levels and the flat design are timed on it in both modes. The flat setup margin with fill is +0.101 ns and lasts to 4.2% more wire capacitance. The SoC fills only TopMetal2 over the block.
     - ``make own-fill-timing``, ``make fill-margin``, ``make own-density`` (runs 27 to 29 and 31)
   * - H2
     - Five of the tile's model figures missed the hand-off comparison by 6 to 7 ps, because the models lump the wire at the tile's ``clk`` pin into the pin.
     - moderate
     - Release 1.2 wrote the models again from the extraction with fill, and the same five figures missed by 6 to 7 ps (66 fF of wire at the pin with the fill grounded). Release 1.3 puts an ``sg13g2_buf_8`` at the pin, placed from the pin's position after the tree is built, which drives that wire. The pin carries the buffer's 8 fF and 1.0 fF of wire, every model figure of both levels is within 5% or 5 ps at every corner, and ``signoff/model_misses`` lists nothing.
     - ``make handoff``, ``make fill-models`` (runs 33 and 35)
   * - H3
     - The ECO found the registers that a change alters by random simulation, so a change that random values rarely reach would be missed by the patch and show only at sign-off's equivalence check, after routing.
     - moderate
     - The changed points come from the equivalence checker run between both releases' synthesis netlists, and a point that it leaves undecided stops the ECO. It gives the same 17 points for release 1.1 as the random simulation did, and the release 1.1 ECO builds the same layout byte for byte. Release 1.2's revision stage takes its 2 points from it.
     - ``make revision-top``, ``make revision-points-fails`` (run 30)
   * - J1
     - Sign-off read the flow platform's standard-cell Liberty files, revision 0.1.3, while synthesis, layout, the own checks and the hand-off models read the kit's, revision 0.1.4, which gives higher input capacitance. The tile's worst setup path had +0.375 ns in sign-off and +0.168 ns on the kit's library without fill, so sign-off stated a margin that the delivered models do not have.
     - serious
     - Release 1.3's configurations list the three corners with ``lib`` set to the kit's Liberty files, and the SRAM with the kit's SRAM files, so that sign-off, the flow, the own checks and the hand-off read one library. Release 1.2 signed off again on the kit's library gives the tile +0.168 ns; its own configurations keep the library that they were signed off with. Sign-off reads the platform's LEF files, which differ from the kit's in ways that no layout of the block uses.
     - run 32; sign-off of release 1.3 (run 35)
   * - J2
     - With its fill grounded, the flat functional setup margin was +0.101 ns at the slow corner and lasted to 4.2% more wire capacitance. The worst path ran from the tile's op register through the read address decode of all four rows' register files, and synthesis had built the tile to meet the clock by 0.004 ns in its estimate.
     - serious
     - Each PE row reads its own kept copies of the execute controls, and read port A is selected by a decoded word registered from the incoming op; rows 1 to 3 read copies of the product and accumulate controls. Synthesis builds the tile for a late derate of 20%. With fill grounded on the kit's library the tile has +0.433 ns, lasting to about 21% more wire capacitance, and the top with the tile's models and the flat design +0.579 and +0.433 ns, lasting to 15.9%. The equivalence checker proves the revised tile equal to release 1.2's at every output in every cycle after reset, and register by register with each added register replaced by what it copies.
     - ``make fill-margin``, ``make tile-changes-1.3`` (runs 33 and 35)
   * - J3
     - The tile had no spare cells, so no logic change inside a tile could be made in metal.
     - moderate
     - Each PE row has a group of 21 spare gates and flip-flops with their own tie cells, 108 cells and 1,451 um2 in the tile, placed at the middle of the row's registers after the scan chains are stitched, on no chain and no clock tree.
     - run 33; the spare groups in the specification, section Revisions and spare cells
   * - K1
     - ``presetn`` cleared the bridge's request registers (``write``, ``addr``, ``wdata``) asynchronously while the compute domain sampled them without a synchronizer in the cycle in which it performed the access. With DESC3 at 0, a write of 0x00123456 to 0x04C cut by ``presetn`` just before the ``clk`` edge that ends that cycle could leave DESC3 with a mix of old and new bits, or write DESC2, DESC1 or CONVMAX. The interface promises that a forwarded access keeps its whole effect or has none.
     - moderate
     - The request fields have no reset and load only when an access starts; ``req`` keeps its reset. The interface says until which ``clk`` cycle an access forwarded before ``presetn`` falls can still be performed. Made in metal: the 43 reset pins move to constant-one nets from six spare gates of the ``config`` group. An own check fails any register that another domain samples without a synchronizer while a reset asynchronous to that domain clears it.
     - ``resets`` (DESC3 cut by ``presetn`` in each cycle), ``make bench-probes``, ``make own-reset-domains``, ``make reset-domains-r1.3`` and ``make bench-probes-r1.3`` failing on release 1.3 (run 36)
   * - K2
     - KCYCLES read one less than the interface defined: a CONV3X3 of 64 blocks read 662 where the definition gave 663, and the bench checked only a range.
     - minor
     - The interface defines KCYCLES as the hardware counts it, from the cycle after the start, and gives its exact value for each kernel class run alone from idle, measured over 4,787 kernels. CONVMAX keeps the same count. No hardware change.
     - ``workload`` (28 kernels checked exactly, run 36)
   * - K3
     - For one cycle at the end of every kernel STATUS read DONE already counting the kernel while KBUSY was still 1 and IDLE 0 (0x00010001 in the cycle of the last bank write of the first kernel). A driver reading both in one access saw an operation finished and running at once.
     - minor
     - KBUSY reads both contexts valid in the cycle in which a kernel ends and either context otherwise, so only a second running kernel keeps it set. Made in metal with two multiplexers of the ``sequencer`` spare group.
     - ``apb`` (STATUS read in every cycle around the end of a kernel, two kernels together, a LOAD, a DRAIN and a NOP), ``make bench-probes-r1.3`` failing on release 1.3, ``make bench-probes-fails`` failing on KBUSY cleared at every kernel's end (run 36)
   * - K4
     - Run 33 quoted the synthesis tool's note and the equivalence checker's verdict lines, which belong with the tools.
     - minor
     - The excerpts stand in the tools manual, section Log excerpts, and run 33 states the results in its own words.
     - run 33, the tools manual
   * - K5
     - Sign-off read the flow platform's technology, cell and SRAM LEF files while the flow read the kit's, which differ in Metal2 wire extension, TopMetal1 pitch, TopMetal2 wide-line spacing and the via rules above Metal5.
     - minor
     - Release 1.4's configurations give sign-off the kit's technology and cell LEF files (``[platform]``) and the kit's SRAM LEF. No check fails because of the tool, so no pending row is needed.
     - sign-off of release 1.4 on both levels (runs 36 and 37)
   * - L1
     - The top's clock tree held 2,376 buffers for 6,492 registers and 333 clock gates, and each tile's 324 for 1,344 registers, at about four sinks a leaf buffer. On the workload the trees took about 14 mW of the block's 57.14 mW, 1.5 times the eight SRAMs, while the skew budget had 0.12 ns left and no constraint asked for the sharp clock edges that the trees were built to.
     - moderate
     - Both levels are laid out again with trees built for power: the tile's leaves aim at a clock slew of 0.3 ns with 2x and 4x buffers, no inverters and no wide-wire rules in clusters of up to 120 um, and the top keeps the aim of 0.1 ns with 4x and 8x buffers in clusters of up to 200 um and is balanced again on the global routes, since a slower top tree broke the skew budget in sign-off's extraction. Registers that the window shows clocked while holding their value load only when it changes (``eco/r1.5/04_held_fields.patch``). The specification gives each tree's plan from the insertion, skew and hold budgets. The block takes 59.73 mW on the window against 66.98 mW.
     - runs 39 and 40, the goal on ``power_mw`` in the top's sign-off, ``make changes-1.5``
   * - L2
     - Sign-off's power came from the whole workload run, whose mix changes whenever the bench grows: release 1.4's bench raised the tile's figure from 5.34 to 5.47 mW with the tile unchanged.
     - minor
     - The workload run prints ``window_from_ns`` and ``window_to_ns`` around three 64-block strips convolved, drained and loaded in turn, and ``idle_from_ns`` and ``idle_to_ns`` around 1,000 idle cycles (``eco/r1.5/03_bench_power_window.patch``). Both levels' ``[power]`` read the window by these names. Release 1.4's layouts were measured on the same window before any change.
     - run 38, ``[power]`` in both configurations
   * - L3
     - The integration notes gave no power figure, and the README's 57.14 mW did not say that the top's figure already counts the six tiles at their own runs' power.
     - minor
     - The integration notes state the block's power on the window, idle and in scan shift at the typical corner, each split into tiles, SRAMs, clock tree, registers and the rest, with what each figure leaves out.
     - ``make power-figures`` (run 40), the integration notes, section Power
   * - L4
     - The kit's extra rules had never run on the whole top, since its configuration leaves them out as a release of over 10,000 cells does.
     - minor
     - A configuration of its own (``signoff/vpa_top.extra_rules.toml``) runs the drc check with the extra rules on the whole filled top: 862 rules and no marker, in 23 minutes on release 1.4 and in 25 minutes on release 1.5. The top's run sees each tile as a black box, and the tile's sign-off leaves the extra rules out as well, so the tile has a run of its own too (``signoff/vpa_tile.extra_rules.toml``): 862 rules and no marker on release 1.5's filled tile, in 152 s.
     - ``make drc-extra-rules`` (runs 38 and 40)
   * - L5
     - The current density of the block's own grid was not checked, while the integration notes left only the TopMetal1 straps' electromigration at the pins to the SoC.
     - minor
     - ``scripts/check_current_density.py`` reads the current of every segment and via of sign-off's IR model at the window's power, finds each one's wire width or cut count in the DEF, and compares it with the kit's DC current-density limit of its layer. It fails on a rail and a via over their limits and on a segment that matches no shape.
     - ``make own-current-density``, ``make own-current-density-fails`` (run 40)
   * - M1
     - With the fill grounded, both levels' worst setup paths were recoveries of the compute reset: at the top from ``u_reset.logic_stage`` through its tree of 883 buffers to 5,786 reset pins (+0.500 ns at 7.5 ns, +0.081 ns at 10% more wire capacitance), and in the tile from its ``rst_n`` pin through a chain of 13 buffers to a MAC product register. At 6.666 ns this class failed first (-0.334 ns at the top and -0.307 ns in the tile with the fill grounded, run 41).
     - moderate
     - The last stage is copied for the control units, the kernel pipe, the halo feeder, the weight feed, the result output, each bank and each tile, every copy loaded from the stage before so that all release in the same cycle, and an assertion checks that they agree (``eco/r1.6/03_reset_copies.patch``). Each copy and the tile's ``rst_n`` get a balanced tree of their own from the tree builder. The top, with its other units as black boxes, is proved equal to release 1.5's at every output and unit pin in every cycle after a reset of 10 cycles.
     - ``make changes-1.6``, ``make changes-1.6-fails``, ``make own-reset-domains``, runs 41 to 43
   * - M2
     - One tie cell at the top drove the reset pins of 651 flip-flops without reset through 204 buffers up to 20 deep (1,965 um2), which the timing-driven placement and the repairs had strung on a constant net (run 40).
     - minor
     - The tie nets are held through the global placement, and before any repair each tie cell's loads are split by position into groups of at most 8 pins and 40 um across, each group with a tie cell of its own at its middle, on a net that the repairs leave as it is.
     - ``make own-tie-cells`` (every tie cell within the fanout limit of 8 and 60 um of its loads, no buffer on a constant net), failing on release 1.5's top (``make own-tie-cells-fails``), run 42
   * - M3
     - ``make fill-keepout`` read release 1.1's layouts for its timing without fill, and the keep-out lists of later releases were empty (runs 35 and 37).
     - minor
     - The target and release 1.1's timing set that only it read are removed. The fill stage's keep-out lists are kept by hand and stay empty, because the timing with the fill grounded and its margin at more wire capacitance are checked on every release. The integration notes say where the keep-outs come from.
     - the integration notes, section Fill and density
   * - M4
     - The integration notes gave scan shift at an estimated 106.7 mW, 1.8 times the window, without the static IR drop or the grid's current density at that power.
     - minor
     - ``make shift-grid`` runs the layout tool's grid analysis of each level with the shift estimate's activity, writes the current of every segment and via, and holds each level's drop to its share of the 3% and the current density to the kit's limits, with what the estimate leaves out in the integration notes.
     - ``make shift-grid``, ``make shift-grid-fails``, run 43
   * - M5
     - Each level had several sign-off configurations of 120 to 160 lines that differed in a few lines, so a setting changed in one had to be changed in each.
     - minor
     - Release 1.6's configurations of each level include one file of common settings (``signoff/vpa_tile.common.toml``, ``signoff/vpa_top.common.toml``) and the tile's port budgets of its grade, and hold only the release's folders, the period, the power window and the goals, 10 to 20 lines each. Earlier releases' configurations stay as released.
     - every configuration of release 1.6 in ``make signoff`` (run 43)
   * - N1
     - The skew over the ``clk`` domain kept 46 ps to the specification's 0.6 ns without fill and 23 ps with the fill grounded (0.554 and 0.577 ns, run 44). The top's latest sink was a kernel pipe clock gate 527 um from its leaf buffer, though the clusters are set to 200 um, and its arrival rose by 0.24 ns once its global route was made again.
     - moderate
     - The tree builder groups clock gates by the delay behind them and hung that gate on a leaf across an SRAM stack, and after the balance took its buffer out again the net was routed round the stack, 2,506 um against 608 um between the pins (run 46). Moving far sinks to nets within reach made the balance worse on release 1.7's placements, so release 1.7 keeps the builder's clusters. Its balance on the global routes takes the tiles' pins among its leaves, where before it moved only the top's own, so that the tiles' registers, which came out up to 0.5 ns early, meet the top's. 17 leaf drivers still have a load beyond 200 um, and the skew is 0.532 ns without fill and 0.630 ns with the fill grounded, over the aims of 0.50 and 0.55 ns and, with fill, over the specification's 0.6 ns (run 46). Open.
     - own clock check at both periods, ``make handoff`` (run 46)
   * - N2
     - The specification's utilization is 58% for the tile and 52% for the top. Release 1.6 measured 60.5% and 52.5%, and the floorplan check passed any utilization within 0.05 of the target.
     - moderate
     - The floorplan check holds each level to at most its target and fails on release 1.6's routed levels. Release 1.7's ALU and write-back test saturation on a prefix of the bits that differ from the sign in place of wide shifts, the top repairs setup on the global routes to 0.3 ns in place of 0.9 ns, and tie groups span up to 90 um. The tile comes to 58.95% and the top to 52.19%, both still over, and the specification's area budget by class shows where (the plan, section Area budget).
     - ``make own-floorplan``, ``make utilization-1.6-fails``, ``make area-classes`` (runs 45 and 46); open, listed in ``signoff/pending``
   * - N3
     - In the 150 MHz grade the margins at 10% more wire capacitance were +0.084 ns in the tile, from ``w_op_in`` to the held fields' clock gate, and +0.118 ns flat.
     - minor
     - The held fields' clock gate is clocked 0.9 ns before its registers, and its enable came through a single-strength input buffer on 106 fF. Release 1.7's layout keeps 0.2 ns more setup on that gate.
     - ``make fill-margin-150`` (run 46): the tile keeps +0.214 ns at 10% more wire capacitance. The flat design and the top fail there (-0.160 and -0.125 ns) on the op stream's inputs, whose registers a later clock tree reaches; open
   * - N4
     - A clean ``make signoff`` printed Python tracebacks for release sources that the build had not yet made, because the Makefile read their file lists as it was parsed.
     - minor
     - The file lists are read through one reader that gives an empty list, silently, while the file does not exist, and ``make bench-150`` reads them as its runs start.
     - ``make -n signoff`` and ``make release-source`` from an empty build print no traceback (run 46)
   * - N5
     - From an empty build, ``make signoff`` built releases 1.0 to 1.5 before release 1.6 (114 minutes).
     - minor
     - ``make signoff`` builds the current release and of the earlier ones only what its checks read: release 1.2's filled tile and release 1.6's filled top for the frozen tables, release 1.6's tile for the comparison and the utilization case, and the tops of releases 1.0 to 1.3 that the revision point and reset domain cases read. ``make releases`` builds releases 1.0 to 1.7.
     - ``make signoff`` and ``make releases`` from an empty build (run 46)
   * - P1
     - CNN NOWB, then a CONV3X3 of two blocks on other regions, then CNN KEEP and a DRAIN: release 1.7 drains 0x0008000B000B0008 (0x0006000800080006 in column 5), the CONV3X3's last sums plus the second pass, where the interface's rule gives 0x0004000400040004. A WINDOW or an EWISE in place of the CONV3X3 gives its last result plus 2 in the same way.
     - serious
     - Each PE had one accumulator that every MAC loaded. From release 1.8 each PE holds CS, a 40-bit CNN sum that CNN steps alone add to and load, and KEEP starts from it (``eco/r1.8/03_cnn_sum.patch``). The model's wavefront carries the same sum and is compared with the direct formula after every kernel.
     - ``keep``, ``make bench-keep`` and ``make bench-keep-1.7-fails`` (run 47)
   * - P2
     - The tile takes 224,824 um2 of cells in its 361,456 um2 core, 62.2% against the specification's 58%. CS and its controls add 169 registers and four clock gates to each tile, about 10,900 um2 with their scan, so even with every other class at its budget the tile would take 61.0%.
     - serious
     - None within the tile's outline, which has stood since release 1.2 so that the top's floorplan and routing stand. The interface's rule is not narrowed, since a layer's partial sums are lost otherwise. The area is listed with its figure (run 47).
     - ``make own-floorplan``; open, listed in ``signoff/pending``
   * - P3
     - The function seen at the ports changes, but REVISION read 0x00000107 as in release 1.7, so software could not tell which CNN result it gets.
     - moderate
     - REVISION reads 0x00000108 (``eco/r1.8/01_revision.patch``). Release 1.7's top keeps a tie cell of one value only for most REVISION bits, so the change cannot be made in metal on it, and release 1.8 lays the top out again.
     - ``apb``, ``config`` and ``resets`` read REVISION (run 47)
   * - P4
     - The specification names the 40-bit accumulate loop a single-cycle risk, and release 1.8 puts a select in front of its adder and adds a loop through CS, with no figure for it at 6.666 ns.
     - moderate
     - Timed on the filled layouts at 6.666 ns with the fill grounded: the accumulator keeps +0.659 ns and CS +0.648 ns, against release 1.7's +0.490 ns into the accumulator. The select replaces the multiplexer that stood behind the adder.
     - ``make mac-timing-1.8`` (run 48)
   * - P5
     - The specification's ``mac`` field said accumulate is ACC <= ACC + P with no exception for CNN, and said that every tile register holds in every cycle what it held in release 1.4.
     - minor
     - The ``mac`` row gives the CNN step's CS, and the held fields' sentence says only that they change no register's value.
     - the specification, sections Array and Micro-operations
   * - P6
     - The interface said S0 is 0 after a reset without naming which, and ``presetn`` alone leaves CS as it is.
     - minor
     - The interface names a reset of the compute domain (``rst_n``).
     - the interface, section Results; ``keep`` resets with ``rst_n`` between passes
