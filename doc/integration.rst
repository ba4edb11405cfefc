Kinghorn-VPA integration
========================

Kinghorn-VPA is delivered to the SoC as one hard macro, ``vpa_top``, on IHP SG13G2. Its six column tiles (``vpa_tile``) and eight SRAMs are already placed, routed and merged into its layout, so the SoC places one block, connects its supplies on TopMetal1, and routes over it on TopMetal2 only. The ports, operation, registers, resets and port timing seen by software and verification are specified in the Kinghorn-VPA interface. This manual gives what physical design and timing closure of the SoC need, for release 1.8. Release 1.8 is sold in two speed grades from the same layouts: the 133 MHz part (``clk`` at 7.5 ns) and the 150 MHz part (6.666 ns). Both levels are laid out again from release 1.8's sources at 6.666 ns in the same outlines, with the same pins and power pins as release 1.7. Its function is release 1.7's, apart from REVISION and CNN with KEEP, which starts from the previous CNN operation's sums whatever kernels ran between (Kinghorn-VPA interface, section Results). Figures are from run 47, the layout, sign-off and hand-off of release 1.8, and those with the tile's fill from run 48, which filled the tile's Metal3 again and signed both levels off again with run 47's sign-off figures, unless another run is named.@@GRADE@@

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - item
     - 133 MHz part
     - 150 MHz part
   * - ``clk`` period, slow corner
     - 7.5 ns
     - 6.666 ns
   * - constraints
     - ``vpa_top.func.sdc``, ``vpa_top.shift.sdc``
     - ``vpa_top.func_150.sdc``, ``vpa_top.shift_150.sdc``
   * - bound on the APB bridge's crossings
     - 7.5 ns
     - 6.666 ns

Everything else is the same in both grades: ``pclk`` at 20 ns, 0.225 ns of setup and 0.05 ns of hold uncertainty, 5% derates, the port budgets in nanoseconds, scan shift at 25 MHz, the outline, the pins and every view but the constraints. The SoC signs the block off with the constraints of the grade that it builds. The layout meets every limit in both grades, so a 150 MHz part also serves at 133 MHz.

Views
-----

``make handoff`` builds both levels from the RTL and writes every view into ``build/handoff/``, then reads the views back and checks them (``build/handoff/reports/``). The tile views are included because the top's netlist instantiates ``vpa_tile`` as a cell, so a flat run of the SoC through the block needs them. The SoC's own runs need only the top's views.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``vpa_top.gds``
     - layout with the tiles and SRAMs merged in
   * - ``vpa_top.lef``
     - abstract: outline, pins with their antenna areas, obstructions
   * - ``vpa_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each written from the extraction of its corner with the fill grounded, with clock tree paths on ``clk`` and ``pclk``
   * - ``vpa_top.v``
     - final netlist, with the tiles and SRAMs as cells
   * - ``vpa_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's extraction at maximum, typical and minimum RC, repeated with every fill shape as grounded metal
   * - ``vpa_top.func.sdc``, ``vpa_top.shift.sdc``
     - the constraints of each mode in the 133 MHz grade, every value resolved
   * - ``vpa_top.func_150.sdc``, ``vpa_top.shift_150.sdc``
     - the same in the 150 MHz grade
   * - ``vpa_tile.*``
     - the same views of the tile

Every model is written on the kit's standard-cell Liberty files of revision 0.1.4 (``libs.ref/sg13g2_stdcell/lib``) and the kit's SRAM files, which synthesis, layout, the own checks and, from release 1.3, sign-off read at every corner. The flow platform's copy of revision 0.1.3 gives up to 0.2 ns more setup slack on the tile, mostly from lower input pin capacitance (run 32), and should not be used to time the block. The SoC reads the block's views with the same kit files.

The sign-off corner files scale one extraction by the capacitance unit of their header (``*C_UNIT 1.12 PF`` at the slow corner, ``0.88 PF`` at the fast), so a reader must honour a multiplier other than 1 in ``*C_UNIT``.

Each SDC is written by the timer from the project's constraints and contains no ``source``, variable or file access. Port delays keep the project's reference to the mean clock arrival as ``-reference_pin`` on the clock pin of one register inside the block, so the SDC applies to the block's own netlist and SPEF. Read back on them, it gives the same slack as the project's constraints at every clock, path group and listed endpoint, at the slow and fast corners. The driving cell is named in the slow library (``-library sg13g2_stdcell_slow_1p08V_125C``).

Outline and pins
----------------

The outline is 2747.04 x 1844.64 um (5,067,300 um2), the outline frozen with the RTL.

Signal pins are 0.2 um wide on the block's edge. The specification places ``clk`` at the height of the tile band and the streams in the south corners. The rest of the west side holds the resets, test and scan pins beside the tile band, and the op stream and APB port in the north-west beside the sequencer and the bridge.

.. list-table:: Signal pins (``y`` on the west edge, ``x`` on the south edge, in um)
   :header-rows: 1

   * - pins
     - edge
     - span
     - layer
   * - ``clk``
     - west
     - 1012.94 to 1013.14
     - Metal3
   * - ``scan_in``, ``scan_out``
     - west
     - 896.18 to 1125.70
     - Metal3
   * - ``scan_en``, ``test_mode``, ``rst_n``
     - west
     - 1123.82 to 1126.54
     - Metal3
   * - ``op_*``
     - west
     - 1367.84 to 1606.18
     - Metal3
   * - ``apb_*``, ``pclk``, ``presetn``
     - west
     - 1606.40 to 1844.32
     - Metal3
   * - ``pix_*``
     - south
     - 38.78 to 76.90
     - Metal2 and Metal4
   * - ``res_*``
     - south
     - 2699.90 to 2727.46
     - Metal2 and Metal4

Power
-----

``VDD`` and ``VSS`` are the block's only supplies. The SRAMs' array and periphery supplies are joined to them inside. Both are pins on the block's TopMetal1 straps, which run north to south, most of them over the full height, 2.2 um wide, one pair every 49.2 um with ``VSS`` 24.6 um east of ``VDD``. The SoC's grid connects by TopMetal2 straps running east to west across them, with TopVia2 at each crossing of the same net. The LEF lists 170 ``VDD`` and 171 ``VSS`` rectangles, all on TopMetal1.

The specification gives each rail a static drop of 3% of the supply inside the block, 1% to the tile and 2% to the top. The drop of the SoC's grid up to the TopMetal1 pins is the SoC's own share and is not part of these. Sign-off measured the drop at the power of the window below, at the typical corner, in each grade (run 47):

.. list-table::
   :header-rows: 1

   * - rail
     - grade
     - tile
     - top
     - both levels
   * - ``VDD``
     - 133 MHz
     - 0.031%
     - 0.157%
     - 0.188%
   * - ``VSS``
     - 133 MHz
     - 0.023%
     - 0.075%
     - 0.098%
   * - ``VDD``
     - 150 MHz
     - 0.035%
     - 0.176%
     - 0.211%

The top's worst drop lies at the buffers beside the pixel pins in the rows at the south-west corner of the die (``port_buffer_pix_data_6`` on ``VDD`` at 150 MHz), where release 1.5's also lay.

In scan shift, at the estimate's current below, the layout tool's grid analysis with the shift activity gives a drop of 0.122% on ``VDD`` and 0.140% on ``VSS`` in the tile, and 0.115% and 0.069% at the top, 0.237% and 0.209% for both levels added (``make shift-grid``, run 47). These figures feed each level's grid at its block pins, one source every 10 um, where sign-off feeds the top over the whole TopMetal1 straps, so they are an estimate on a model of their own. They count every scan flip-flop's output at half the shift cycles and the logic behind at what the timer propagates, with no glitches, no peak current at the clock edge and no SRAM activity in shift, and each tile as one load at its own estimate.

Power consumption
~~~~~~~~~~~~~~~~~

The block's power is given at the typical corner (1.20 V, 25 C) on three operating points, in each grade. The power window is the sustained work of the bench's workload run between its figures ``window_from_ns`` and ``window_to_ns``: three strips of 64 blocks convolved (CONV3X3), drained and loaded in turn, about 3,200 cycles of the grade's period. Idle is 1,000 cycles at the end of that run, with the clock running and no operation or stream transfer. Scan shift is an estimate without a simulation, at the tester's 25 MHz, in which every scan flip-flop changes in half of the shift cycles and every clock gate is open.

.. list-table:: Block power, typical corner, without fill, mW (run 47)
   :header-rows: 1

   * - part
     - window, 133 MHz
     - idle, 133 MHz
     - window, 150 MHz
     - idle, 150 MHz
   * - six tiles: clock tree and gates
     - 7.55
     - 3.56
     - 8.49
     - 4.01
   * - six tiles: registers
     - 16.81
     - 0.01
     - 18.91
     - 0.01
   * - six tiles: the rest
     - 9.65
     - 0.01
     - 10.89
     - 0.01
   * - top: clock tree and gates
     - 7.94
     - 5.17
     - 8.92
     - 5.81
   * - top: registers
     - 7.82
     - 0.81
     - 8.76
     - 0.91
   * - top: SRAMs
     - 7.97
     - 0.00
     - 8.93
     - 0.00
   * - top: the rest
     - 3.80
     - 1.52
     - 4.26
     - 1.71
   * - block
     - 61.54
     - 11.08
     - 69.15
     - 12.45

The idle split comes from ``scripts/power_split.py`` on the idle runs. The window's figure is sign-off's ``power_mw`` of the top, which counts each tile at its own run's power on the same window in the same grade (5.669 mW at 133 MHz and 6.381 mW at 150 MHz, tile 0 inside the same bench), so it is the whole block's power. At 150 MHz the workload runs at 6.666 ns. Clock tree counts the buffers that drive clock nets and the clock gates, and registers count the flip-flops with their clock pins. The activity comes from the bench on the final netlist without cell delays, so glitches are not counted. Fill is left out, because sign-off's extraction does not see it, so the wires' switching power is without the capacitance that the fill adds. Leakage is 0.01 mW at this corner. In scan shift the estimate gives 15.1 mW for each tile and 26.5 mW for the top's own logic, 117.1 mW in all in either grade (``make power-figures``). It takes the flip-flops' activity from a rule, not a pattern set, and the logic behind them the activity that the timer propagates, so it stands for random patterns only. Release 1.7 took 59.73 mW on the same window at 133 MHz and 9.84 mW idle (run 46). Each of release 1.8's tiles takes 0.267 mW more on the window: 0.105 mW in its registers, since the inputs of the CNN sum registers follow every accumulator load though their clock runs for CNN alone, and 0.134 mW in its clock tree, built again for its 68 clock gates, which also takes 0.145 mW more idle. The top's own logic takes 0.20 mW more, with its 1,200 more hold cells.

Current density
~~~~~~~~~~~~~~~

Each level's own grid (rails, stripes, straps and the vias between them) was checked against the kit's DC current-density limits (technology LEF: 1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1, 0.4 mA a cut on Via1 to Via4 and 1.4 mA on TopVia1) at the current of sign-off's IR analysis on the power window at 133 MHz. The worst ratio of current to limit is 0.095 in the tile and 0.120 at the top, both on Metal1 rails, the top's at the south-west corner (``make own-current-density``, run 47). At the scan shift estimate's current the worst ratios are 0.078 in the tile, on a Metal5 strap, and 0.021 at the top, on a Via1 (``make shift-grid``). The cells' and the SRAMs' own pins are the kit's and are not checked. Sign-off's IR model feeds the grid over the whole TopMetal1 straps, so the straps themselves carry almost no current in it. The current at the SoC's TopVia2 connections, and its electromigration, is the SoC's to check.

Routing over the block
----------------------

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the SoC's router reaches the block only at its pins and uses TopMetal2 for wires and straps over it. The GDS holds no shape on TopMetal2 or TopVia2 (own check). The block's own grid and long signal wires lie on Metal5 and TopMetal1 under any SoC wire, so coupling to TopMetal2 is not in the block's extraction.

Fill and density
----------------

The block is delivered filled on every layer that it owns. The tile fills Activ, GatPoly and Metal1 to Metal5 inside its outline. The top fills the same layers outside the tiles, and TopMetal1 over its whole outline, the tiles included. TopMetal2 is empty and left to the SoC. Metal fill is held in each level's database and DEF, so the router's check, sign-off's trace and the GDS see the same shapes, and it is streamed on datatype 22. Activ and GatPoly fill is in the GDS alone, in each level's top cell, at least 1.1 um from every instance. The fill distances and their derivation are given in the Kinghorn-VPA specification, section Views and fill.

.. list-table:: Density of each layer with fill, in percent of the area (``make own-density``, run 48)
   :header-rows: 1

   * - layer
     - rule, global
     - rule, any 800 um window
     - tile, global
     - top with tiles, global
     - top, windows
     - fill shapes, tile and top with tiles
   * - Activ
     - 35 to 55
     - 25 to 65
     - 37.53
     - 38.46
     - 35.63 to 40.39
     - 482, 16,029
   * - GatPoly
     - 15 minimum
     -
     - 21.64
     - 22.01
     -
     - 0, 366
   * - Metal1
     - 35 to 60
     - 25 to 75
     - 37.07
     - 39.08
     - 37.10 to 42.22
     - 7,371, 113,572
   * - Metal2
     - 35 to 60
     - 25 to 75
     - 35.79
     - 42.60
     - 36.90 to 50.04
     - 15,341, 193,142
   * - Metal3
     - 35 to 60
     - 25 to 75
     - 36.32
     - 44.10
     - 36.64 to 54.00
     - 15,014, 166,711
   * - Metal4
     - 35 to 60
     - 25 to 75
     - 38.53
     - 39.33
     - 32.56 to 49.42
     - 4,514, 86,247
   * - Metal5
     - 35 to 60
     - 25 to 75
     - 39.36
     - 37.73
     - 33.81 to 41.87
     - 6,558, 78,855
   * - TopMetal1
     - 25 to 70
     -
     - not filled
     - 44.64
     -
     - 0, 27,549
   * - TopMetal2
     - 25 to 70
     -
     - 0
     - 0
     -
     -

The tile's Metal3 fill is made of polygons that follow the free area, each at least 1 um wide and within a box of 5 um a side, 18.01% of the die beside 18.32% drawn, and its windows lie at 36.19% to 36.51%. Each polygon is held in the DEF and the GDS as the abutting rectangles that make it up, of which 2,852 are narrower than 1 um on their own, so the fill rules hold on the merged shapes, as the kit's decks read them. Every other layer of both levels is filled with separate rectangles.

The kit's density deck (``run_drc.py --density_only``) on release 1.8's top GDS, with the tiles and SRAMs merged, marks only TM2.c, the global TopMetal2 minimum, at 0.00%, as on release 1.6's (runs 43, 44, 47 and 48). No window of any layer fails. The tile is 420 um wide, narrower than one window, so the deck checks only its global figures. On release 1.8's tile it marks TM1.c and TM2.c, the layers that the tile does not own. The tile's windows rest on ``make own-density``, which cuts them to its outline, and which fails a filled layer under its minimum or over its maximum.

Sign-off's own density check (``[decks] density``) is not set for either level and is not checked. It would judge TopMetal2 on the block alone, which stays empty for the SoC and cannot reach 25% before the SoC's fill. Sign-off's drc runs the fill width and spacing rules (AFil, GFil, MnFil, TM1Fil) and passed on both levels. The top's whole runs leave out the kit's extra rules, as for a release of over 10,000 cells, so a drc run of its own with the extra rules (``make drc-extra-rules``) checks the whole filled top and the tile: no marker on release 1.8's, in 34 minutes for the top and 3 minutes for the tile (run 48), as on releases 1.5 and 1.6. A stricter copy of the kit's antenna deck, which takes no gate as protected by a driver that only a higher metal joins, marks nothing on release 1.8's filled top with its tiles merged (run 47).

The SoC's fill must meet the following over the block:

- TopMetal2 alone is filled over the outline, to the chip's 25% global minimum with the SoC's own straps. The block's TopMetal1 fill keeps 3 um from its own TopMetal1 and asks for nothing from TopMetal2.
- No other layer is filled over the block. A fill step that reads the block's LEF sees Metal1 to TopMetal1 obstructed over the whole outline and leaves them empty. A step that fills the merged GDS must mark the block's outline as a keep-out on every layer but TopMetal2, since the block's own fill already holds each layer in its density range and more fill beside its wires would add capacitance that the block was not timed with.
- The block asks for no other keep-out. It carries no nofill or ``NoMetFiller`` shape.

The block's own fill keeps the kit's distances from every wire and a wider one from the clock nets (Kinghorn-VPA specification, section Views and fill). Its fill stage can also keep that wider distance from listed nets (``flow/fill/vpa_tile.keepout`` and ``vpa_top.keepout``). The lists are kept by hand and are empty in every release, because the timing with the fill grounded passes on each release's layouts in both grades. Its margin at 10% more wire capacitance in the 150 MHz grade does not (Worst slack with the fill grounded, below).

Sign-off's extraction leaves fill shapes out (run 28), so sign-off's timing of both levels is without fill, except that the top's run reads the tile's models written with fill. The project's own extraction repeats sign-off's with every fill shape taken as grounded metal, which is an upper bound for floating fill. The hand-off SPEF files and timing models come from it. On it, with the kit's cell library and 5% derates:

.. list-table:: Worst slack with the fill grounded, slow corner setup and fast corner hold, in ns (``make own-fill-timing``, ``make fill-margin``, ``make fill-margin-150``, run 48)
   :header-rows: 1

   * - timing
     - grade
     - setup
     - setup at 10% more wire capacitance
     - lasts to
     - hold
   * - tile
     - 133 MHz
     - +0.664
     - +0.609
     - about +66%
     - +0.080
   * - tile
     - 150 MHz
     - +0.314
     - +0.186
     - about +24%
     - +0.080
   * - top with the tile's models
     - 133 MHz
     - +0.948
     - +0.632
     - about +25%
     - +0.063
   * - top with the tile's models
     - 150 MHz
     - +0.114
     - -0.202
     - +3.6%
     - +0.063
   * - flat, tiles and top together
     - 133 MHz
     - +0.882
     - +0.632
     - about +25%
     - +0.063
   * - flat, tiles and top together
     - 150 MHz
     - +0.048
     - -0.202
     - +1.9%
     - +0.063

"Lasts to" is the uniform rise of every wire capacitance, fill included, that the setup margin with fill still covers. In the 150 MHz grade the flat design's worst path with fill is the op stream's input into ``u_op_input``, whose registers sit early in the clock window, on the stream's input budget of 3.8 ns counted from the mean arrival of every register, and at 10% more capacitance the top's long path from bank 5's band register to the result output fails, so the SoC should not take margin from the op stream's budget in that grade. The top is sized on that path after routing, on the extraction with the fill grounded (run 47). The tile's worst is its product register. Shift mode has over 1.7 ns of setup margin at every level and the same hold figures. Sign-off, without fill and on the same library, gives the tile +0.858 and +0.417 ns of setup and +0.077 ns of hold, and the top +0.948 and +0.114 ns and +0.063 ns, at 133 and 150 MHz. Release 1.7 had +0.078 ns at the top and +0.010 ns flat with fill at 150 MHz, and -0.125 and -0.160 ns at 10% more capacitance (run 46).

Clocks
------

``clk`` (7.5 ns, or 6.666 ns in the 150 MHz grade) and ``pclk`` (20 ns) are asynchronous to each other. In shift mode both carry the tester's 40 ns shift clock. Inside the block ``clk`` runs from a buffer beside its pin along a balanced trunk to the six tiles and to the top's own registers and SRAMs, which are balanced to the tiles' internal latency. The clock budget is derived in the Kinghorn-VPA specification, section Clocking.

The port budgets of the Kinghorn-VPA interface count from the mean clock arrival at the block's registers, not from the pin. The SoC therefore balances the block as one sink whose registers lie, on average, the mean insertion delay behind its clock pin. It brings ``clk`` to the pin that much earlier than to the registers of the DMA engine and the post-processor that feed the op and pixel streams and take the result stream, and treats ``pclk`` the same way against its APB master.

.. list-table:: Insertion delay from the clock pin, flat timing of the top and tiles with the fill grounded and 5% derates (``make handoff``, run 48)
   :header-rows: 1

   * - clock
     - corner
     - early
     - late
     - mean
     - sinks
   * - ``clk``
     - slow
     - 2.872 ns
     - 3.516 ns
     - 3.186 ns
     - 15,415
   * - ``clk``
     - fast
     - 1.158 ns
     - 1.470 ns
     - 1.311 ns
     - 15,415
   * - ``pclk``
     - slow
     - 0.594 ns
     - 0.710 ns
     - 0.660 ns
     - 88
   * - ``pclk``
     - fast
     - 0.242 ns
     - 0.295 ns
     - 0.273 ns
     - 88

The skew over the whole ``clk`` domain, late to early, is 0.573 ns at the slow corner without fill on sign-off's extraction of the top (own clock check, insertion 3.415 ns), within the specification's 0.6 ns, and 0.644 ns with the fill grounded (0.312 ns at the fast corner), over it. The fill-grounded figure is an upper bound for floating fill. The insertion delay and the skew do not depend on the grade. The trees keep release 1.5's plan, built for power (Kinghorn-VPA specification, section Clock trees), and the 5% derates take about 0.33 ns of the skew budget. The top's tree is balanced at the tree stage and again on the global routes, towards one aim, and the balance on the global routes also moves the tiles' pins, taking the tiles' registers 1.21 ns after them in release 1.8, whose tiles clock their registers 0.12 ns sooner after their pins than release 1.7's. The sinks include the 8 SRAM clock pins and the tiles' registers. Each tile's ``clk`` pin drives ``sg13g2_buf_8`` buffers beside it, which drive the tile's tree. The tiles' pins are reached at 2.064 to 2.101 ns at the slow corner without fill, and their registers 1.176 to 1.314 ns after their pins. The top's own registers are reached at 3.189 to 3.354 ns. Release 1.7's skew was 0.532 ns without fill and 0.630 ns with the fill grounded (run 46).

The timing models carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and ``pclk``, without derates. A clock tree tool that reads these arcs can balance the pin from the models alone. At the project's driver the models with fill give 2.584 and 2.888 ns (slow) and 1.039 and 1.241 ns (fast) on ``clk``, the same as the flat timing with the fill grounded, without derates, within 1 ps. ``pclk`` gives 0.636 and 0.683 ns (slow) in the models and in the flat timing. The figures of the models are run 44's and were not read again for releases 1.7 and 1.8, whose models the hand-off compares with their flat timing within 5% or 5 ps (runs 46 and 47).

Resets
------

The sequence of each reset, its minimum length and the treatment of an APB access while the compute domain is in reset are specified in the Kinghorn-VPA interface, section Resets. ``rst_n`` and ``presetn`` are asynchronous inputs, each sampled by its own synchronizer, so the SoC can drive them from any domain and release them at any time. The constraints bound each from its pin to its synchronizer at 5.0 ns and give it no hold check. In shift mode ``test_mode`` holds both internal resets inactive.

From release 1.6 the compute reset's last stage is copied by region: one copy for the control units, one each for the kernel pipe, the halo feeder, the weight feed and the result output, one for each bank and one for each tile's ``rst_n``. All copies load from the stage before and release in the same cycle, so the reset sequence at the ports is release 1.5's (Kinghorn-VPA specification, section Resets). A reset-domain check of the SoC sees 19 registers that drive the logic's resets and one that drives the SRAM pin registers', all on ``clk``.

From release 1.4 the bridge's request registers (``u_bridge.write``, ``u_bridge.addr`` and ``u_bridge.wdata``, 43 flip-flops) have no reset, because the compute domain samples them without a synchronizer and ``presetn`` must not change them while it may (Kinghorn-VPA interface, section Resets). They load when an access starts, so after power-up they are unknown until the first APB access, and are read only while the request is high. In release 1.4 their reset pins were tied to constant-one nets from spare gates. From release 1.5 they are synthesized without reset, so their reset pins are tied high with every other register that has no reset, from release 1.6 by tie cells of their own within 60 um. A reset-domain or X-propagation check of the SoC will find them without reset. Every other register of the APB domain is cleared by ``presetn``, and every register of the compute domain by ``rst_n``.

Scan
----

The chains, their ports and the shift mode are specified in the Kinghorn-VPA interface, section Scan. ``scan_en`` and ``test_mode`` are static in both modes of the constraints (held by case analysis), so the SoC sets them before shifting and their own timing is not closed at sign-off. The layout timed ``scan_en`` at the functional period, arriving 1.0 ns after the mean clock arrival.

.. list-table:: Chains of the routed netlists
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - clock
     - registers of
     - length
   * - 0, 1, 2
     - ``clk``
     - top
     - 2134, 2133, 2134
   * - 3
     - ``pclk``
     - top
     - 88
   * - 4 + 2c, 5 + 2c
     - ``clk``
     - tile c (``u_tile_c``)
     - 751 on bit 4 + 2c, 750 on bit 5 + 2c

The longest chain takes 2134 shift cycles, 85.4 us at 25 MHz. Every chain of both levels shifts through the routed netlists (own scan check).

Port budgets, drivers and loads
-------------------------------

The block was closed against the port timing, driver and load of the Kinghorn-VPA interface, section Ports, and against the further budgets below. The scan budgets count from the mean clock arrival like those of the streams. The resets count from their clock's edge at its pin, and a bound replaces their setup and recovery checks.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``scan_in``, ``scan_out`` (``clk`` or ``pclk`` by chain)
     - functional
     - 3.0 ns
     - 3.0 ns
   * - ``rst_n``, ``presetn``
     - both
     - 0 ns, bounded at 5.0 ns
     -

Every input presents at most 20 fF, the load that the specification allows on the SoC's side. A ``sg13g2_buf_4`` stands beside each input pin whose wire loaded the driver with more than 10 fF on the global routes, and beside each clock pin over 20 fF, in release 1.7 by the same rule as in release 1.5. The long wires of ``pix_*`` and ``res_ready`` from the south corners up the side strips, up to 272 fF without the buffers, are driven by them inside the block. Release 1.1's ECO had given 98 pins such buffers.

.. list-table:: Largest input capacitance in release 1.6's models with fill (run 44, not read again for release 1.7)
   :header-rows: 1

   * - pins
     - slow
     - typical
     - fast
   * - ``clk``
     - 6.3 fF
     - 6.3 fF
     - 6.3 fF
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``
     - 17.8 fF
     - 16.6 fF
     - 15.4 fF
   * - ``op_*``
     - 13.0 fF
     - 12.2 fF
     - 11.6 fF
   * - ``pix_*``
     - 10.5 fF
     - 10.0 fF
     - 9.6 fF
   * - ``apb_*``, ``pclk``, ``presetn``
     - 13.4 fF
     - 12.3 fF
     - 11.4 fF
   * - ``res_ready``
     - 6.5 fF
     - 6.4 fF
     - 6.4 fF

The largest are ``scan_in[0]`` and ``apb_sel``, which carried less than the 10 fF limit on the global routes, where the buffers are placed, and have no buffer, and more in the routed layout with its fill. ``clk`` has a buffer beside its pin as the root of its tree, since its wire to the tree carried more than 20 fF.

Timing models
-------------

Each corner's model of both levels is written from the extraction of that corner with the fill grounded: the slow model at maximum RC, the typical at typical RC and the fast at minimum RC. Each is written in a layout session with its corner alone (``make fill-views``), because with several corners loaded every model would get the slow corner's clock to output. The constraints are read without ``set_driving_cell``, so that the SoC's driver is not counted twice. The top's models are written with the tile's models of the same corner. The models at nominal RC, from which the release 1.0 top is rebuilt, and those without fill, which the release 1.1 ECO reads, are still written but are not handed off. The delay arcs and clock tree paths are written without derates, and the setup and hold checks with the block's 5% derates. The SoC's own 5% derate applies to the block's arcs as to its cells.

``make handoff`` compares each model with the timing of its own layout on the same corner's parasitics: the top's with the top and its six tiles timed flat, and the tile's with the tile's netlist alone. Both sides get the same clocks, a ``sg13g2_buf_4`` driver on every input, 20 fF on every output, 5% derates, and each port group timed from zero at its clock pin. Setup and hold are what an input needs before and after the clock pin, output figures are clock to output, and insertion runs from the clock pin to every register and SRAM without derates. The top gives 20 figures a corner (the op, pix, res and APB groups and both clocks), the tile 34 (each of its 16 port groups and ``clk``). A figure fails when it differs from the layout's by more than 5% and by more than 5 ps.

Measured on the release 1.8 layout with its fill (run 48), every figure of both levels' models is within 5% or 5 ps of the layout's at every corner, with the clocks of either grade. The top's models agree within 4 ps (the slow ``op_*`` output, 0.1%) and the tile's within 2 ps. ``signoff/model_misses`` lists nothing.

In release 1.2 five of the tile's input setup figures missed by 6 to 7 ps at the typical and fast corners, because the 66 fF wire from the tile's north ``clk`` pin to the root of its tree was lumped into the pin's capacitance in the models. From release 1.3 a buffer beside the pin drives that wire, and the pin carries the buffer's 8 fF input and 1.0 fF of wire.

Release 1.0's models, written from the flow's nominal extraction, missed on 1 to 4 of the top's 20 figures a corner (up to 196 ps on the ``pix_*`` clock to output) and on up to 16 of the tile's 34. Run 23 gives the comparison on the release 1.0 layout.


Antennas
--------

The block's input pins have no diode. Each of the 163 inputs that the design reads gives its gate area in the LEF (0.18 to 1.45 um2, ``ANTENNAGATEAREA``) with the partial metal areas of the block's own wire, and each output its diffusion area, so the SoC's antenna check and repair see both sides of every net. Inside the block a diode sits beside each tile input that the top wires and beside each gate that a tile drives, 1,320 in all. The 222 at the tiles' side inputs are held in the strips beside their pins, where the detailed placement had earlier moved them away (runs 07 and 15). Sign-off's antenna check finds no violation on the top.

Revisions and metal-only changes
--------------------------------

Software reads the block's revision in the REVISION register at 0x014 (Kinghorn-VPA interface, section Registers): 0x00000108 in release 1.8, 0x00000107 in release 1.7, 0x00000106 in release 1.6, 0x00000105 in release 1.5, 0x00000104 in release 1.4, 0x00000103 in release 1.3, 0x00000102 in release 1.2 and 0x00000101 in release 1.1. Release 1.0 answers that offset with 0 and ``apb_slverr``. The 16 revision bits come from pairs of tie cells (``u_config.g_revision[i].u_bit.u_high`` and ``u_low``), and a revision moves a bit from one cell of its pair to the other in metal alone. Release 1.2 moved bits 0 and 1 so: two loads moved, 14 nets routed again, and no cell added, removed, moved or resized (run 30). Release 1.3 moved bit 0 back: one load moved and 2 nets routed again (run 34). Release 1.4 moved bits 0 to 2 together with its other changes (run 36). Releases 1.5 to 1.8 are laid out again, with REVISION set in their RTL. Synthesis keeps both cells of every pair, but the layout's electrical repair at placement serves some bits' loads from a neighbouring tie cell of the same value and removes the bit's own, so release 1.8's routed top keeps both cells for 5 of the 16 bits, and a change of REVISION on it needs the spare cells or a new layout (run 47).

For such changes the top carries 147 spare gates and flip-flops in seven groups beside its units, named ``spare_GROUP_KIND_N``, and from release 1.3 each tile carries 84 more in four groups, one beside each PE row (``spare_row_N_KIND_M``, Kinghorn-VPA specification, section Revisions and spare cells). Their inputs are tied low through ``spare_GROUP_tie_N`` cells and their outputs are open. They are on no scan chain and no clock tree, and the SoC's tools should keep them (don't-touch). Release 1.4 is the first change through them: six gates of the ``config`` group drive the request registers' reset pins with a constant one, and two multiplexers of the ``sequencer`` group make KBUSY, 8 spares in all, 31 nets routed again and no cell added, removed, moved or resized (run 36). The specification, section Revisions and spare cells, lists the spares used and what each group has left. Release 1.5 lays both levels out again with every group's full mix, so all 147 spares of the top and the 84 of each tile are free. A metal-only change of the block changes Metal1 to Metal5 and their vias only, so the SoC's base layers and the block's outline, pins and TopMetal1 straps stay as delivered.

SRAM fast model
---------------

The kit's fast view of the SRAM is at 1.32 V and -55 C, while the cells' fast corner is at -40 C, so every fast-corner figure that passes through an SRAM is an estimate. These are the hold and setup slack at the SRAM inputs and from the SRAM outputs at the fast corner, the fast insertion delay and skew at the SRAM clock pins, and the arcs of ``vpa_top_fast.lib`` that these paths form. Every SRAM input is registered beside the SRAM (Kinghorn-VPA specification, section Top level).

Not checked
-----------

- The SDC read-back compares the project's constraints and the hand-off SDC in one kind of session, with all three corners loaded. In a session with one corner the register nearest the mean arrival can be another, which moves port slack by a few picoseconds.
- The models are compared with the ``sg13g2_buf_4`` driver only. A stronger driver makes the differences from lumped pin capacitance smaller, and a weaker one larger.
- The top's models are compared on the op, pix, res and APB groups and the clock tree paths. The scan, reset and test ports are not compared.
- Release 1.8's top is placed, routed and repaired against the tile's models written with the tile's fill, but without its own fill. After routing, a sizing stage times it on the extraction with its fill grounded and sizes up 25 cells, and the fill is then added again and timed by the own checks (run 47).
- Coupling between the SoC's TopMetal2 wires and the block's TopMetal1 and Metal5 is not extracted.
- Fill is timed as grounded metal, an upper bound for its capacitance. Coupling through floating fill, and crosstalk, are not analysed. Sign-off's own timing leaves fill out.
- Sign-off's density check is not run, because TopMetal2 is the SoC's (Fill and density).
- Activ and GatPoly fill is not extracted.
- The SoC's grid and its drop up to the block's pins are the SoC's. The block's own grid is checked for current density at the power window's current (Power, above). TopMetal1 carries almost no current in sign-off's model, whose sources are the whole straps, so the straps' electromigration at the SoC's connections is the SoC's to check.
