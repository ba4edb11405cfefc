The tile revised for margin
===========================

With its fill grounded, the tile's worst functional setup path had +0.101 ns at the slow corner on the kit's cell library, and lost 0.24 ns for every 10% of added wire capacitance (run 31). Release 1.3 builds the tile again from revised RTL, in release 1.2's outline and pins, so that the margin lasts beyond 10% more capacitance. The same layout brings a clock buffer to the ``clk`` pin (review finding H2) and spare cells (J3). ``make tile-1.3`` builds it into ``build/tile13``; the RTL changes are ``eco/r1.3/03_tile_row_controls.patch``, which ``make release-source`` applies to a copy in ``build/r1.3``, and the layout's own settings are ``flow/r1.3/vpa_tile.tcl``.

The worst paths
---------------

Each endpoint class of release 1.2's tile, timed alone with the fill grounded on the kit's library at the slow corner::

    g_row*u_pe.x[*]/D               0.101 from op_fields[13]       (read address decode, read mux, ALU, X select)
    g_row*u_pe.u_mac.product*/D     0.137 from product_msrc[1]     (operand select, 16 x 16 multiplier)
    g_row*u_pe.u_mac.acc*/D         0.190 from acc_accumulate      (40-bit add and select)
    g_row*u_regfile*/D              0.283 from op_fields[12]       (read, ALU, write data)

Each class starts at a control register that one register drives into all four PE rows. The op register's read address (``op_fields[14:12]``) loads 16 bits of eight-to-one read mux in each row; in the report with fill, 1.11 ns passed between its output and the first mux cell, most of it in buffers and wire over the 880 um of the tile's height. ``product_msrc``, ``product_rb`` and ``acc_accumulate`` load the operand select and the accumulate select of all rows alike. The launch clock of the op register also arrived 0.14 ns after the capture clock of the X register. Synthesis had built the tile, 12,104 cells with 1,246 registers, to meet the clock by 0.004 ns in its own estimate, since it spends every spare picosecond on area. Its note is quoted in the tools manual, section Log excerpts.

Changes
-------

- Each PE row reads its own copies of the execute controls (X select, ALU function, ALU shift), loaded from the incoming op word on the op register's gated clock. Read port A of each row's register file is selected by a decoded word, one bit for each of entries 1 to 7, registered from the incoming op's read address; entry 0 is read when no bit is set, as it is in reset, so the decoded word always stands for the op register's address. The decode moves ahead of the op register, and the read mux becomes an AND-OR of eight entries.
- Rows 1 to 3 read copies of ``product_msrc``, ``product_rb`` and ``acc_accumulate``, on the same gated clocks; row 0 reads the stage registers themselves.
- The copies carry ``(* keep *)`` and synthesis keeps equal registers (``set_keep_registers``), so none is joined back. Assertions check that every copy loads what its source loads.
- Synthesis builds the tile for a late derate of 20% (``SYNTH_LATE_DERATE``), where layout times it with 5%. This leaves slack for extraction, library error and floating fill, at 1.4% of area in synthesis.

86 registers were added, 1,332 in all. Each variant was laid out in the same outline, with the spares and the clock entry of this run, filled, and timed with its fill grounded:

.. list-table:: Worst setup slack by endpoint class, ns, slow corner, fill grounded, kit library
   :header-rows: 1

   * - endpoints
     - release 1.2
     - copies alone
     - derate alone
     - copies and derate
     - release 1.3 as built
   * - X registers
     - +0.101
     - +0.645
     - +0.708
     - +0.729
     - +0.695
   * - product registers
     - +0.137
     - +0.308
     - +0.421
     - +0.404
     - +0.434
   * - accumulators
     - +0.190
     - +0.292
     - +0.555
     - +0.535
     - +0.568
   * - register file entries
     - +0.283
     - +0.483
     - +0.445
     - +0.542
     - +0.495
   * - worst, and at 10% more wire capacitance
     - +0.101, -0.138
     - +0.291, +0.175
     - +0.419, +0.254
     - +0.403, +0.248
     - +0.433, +0.223
   * - synthesis cells and area
     - 12,104, 166,017 um2
     - 12,328, 170,972 um2
     - 12,354, 168,556 um2
     - 12,653, 173,322 um2
     - 12,653, 173,322 um2

The last column is the tile as released, which adds a hold margin of 0.1 ns in repair and Metal4 fill at 1.0 um to the variant before it (both below). Either change alone moves every class. The copies shorten the controls' wires: with them alone the tile loses 0.12 ns for each 10% of wire capacitance, against 0.24 ns before. The derate gives the logic its own slack. Together the X path, which review finding J2 names, has +0.729 ns. The worst path is now a multiply: in the variant with copies and derate from row 1's copy of ``product_rb`` through the port B read mux and the 16 x 16 multiplier to ``product[29]``, and in the tile as released from the shared weight register through the multiplier. The released tile's margin lasts to about 21% more wire capacitance. A synthesis derate of 1.10 with the copies gave +0.447 ns on the flow's own extraction, against +0.588 ns at 1.20, and was not taken further.

Clock entry (H2)
----------------

The tree's root buffer lay near the middle of the tile, and the 440 um wire from the north ``clk`` pin to it loaded the pin with 66 fF with the fill grounded, which a timing model can only lump into the pin. After the tree is built, the clock tree stage puts an ``sg13g2_buf_8`` on the port's net at the pin's position, found from the pin's shape (210.24, 880.74 um), and the buffer drives that wire. The pin now carries the buffer's 8 fF input and 1.0 fF of wire.

Spare cells (J3)
----------------

The detail placement stage places a group of spare cells at the middle of each PE row's registers, found by their names, after the scan chains are stitched, so that no spare joins a chain. Each group holds 4 ``sg13g2_inv_1``, 4 ``sg13g2_nand2_1``, 4 ``sg13g2_nor2_1``, 3 ``sg13g2_mux2_1``, 3 ``sg13g2_buf_2`` and 3 ``sg13g2_dfrbp_1``, every input tied low by its own ``sg13g2_tielo`` cells, one for eight inputs. The cells are ``dont_touch``, so repair leaves them. The groups start at (218.9, 756.9), (187.1, 548.0), (131.4, 303.4) and (244.8, 138.1) um for rows 0 to 3, and legalization places them around these points. That is 108 cells, 84 spares and 24 tie cells, with 1,451.5 um2 of area, 0.7% of the tile's cell area. The spare flops have their clock pins tied low, which the flow's constraint check counts apart as spare flops and passes; any other unclocked register still fails it.

The layout
----------

The outline is release 1.2's, 420.00 x 888.30 um, given to the floorplan, and the pins are placed by the same query on the same ports, so every pin lies where it did. The tile's LEF differs from release 1.2's only in the antenna lines of its pins; pins, shapes, layers, obstructions and size are equal line for line. The lines differ on 610 of the 630 pins: the partial metal areas, which give the tile's own wire behind each pin, on all of them, and the gate or diffusion areas on 301, whose first cell inside the tile changed. The top's routing does not read these values, but its antenna check does: sign-off's antenna check of the top takes the gate areas of the tile's LEF (it found a net into ``u_tile_0/w_x_in[47]`` in run 07), and it passes with the revised LEF, as do the top's DRC and LVS on the merged GDS (run 35). A copy of the kit's antenna deck made stricter at run time, so that only a diode of over 0.16 um2 on a net protects it, found no marker on the top's GDS with the revised tiles merged, in 10 minutes.

The flow's report of the routed tile, on the kit's library without fill, before and after the hold margin below::

    slack: slow      0.588    0.247
    slack: fast      1.778    0.067
    Design area 211427 um^2 58% utilization.

    slack: slow      0.614    0.335
    slack: fast      1.755    0.103
    Design area 212005 um^2 59% utilization.

Release 1.2's routed tile read +0.335 ns of setup at the slow corner in the same report. The global route left 1 track of overflow on one gcell edge (release 1.0's tile: 3), and the detailed router 0 violations. The tile's layout stages take about 10 s in all, and two runs of ``make tile-1.3`` gave the same DEF and GDS byte for byte.

What the revision changes
-------------------------

``make tile-changes-1.3`` compares the revised tile's synthesis netlist with release 1.2's in the equivalence checker, and ``make tile-changes-fails`` shows both comparisons failing on a netlist in which row 1's copy of ``xsel[0]`` loads bit 2 of the op word::

    86 added registers: 57 copies of a shared register, 29 cones over shared registers
    792 register pins read added registers, 0 ports do

Both comparisons passed with exit code 0: register by register once the added registers are replaced (mode strict), and output by output in every cycle after a reset of two ``clk`` ticks, with ``scan_en`` held at 0 (mode reset). The checker's verdict lines are quoted in the tools manual, section Log excerpts.

``scripts/copy_sources.py`` lists every added register (``build/tile13/changes/copies.txt``), and ties each to the shared register with the same data, clock and reset, or, for the 28 decoded read selects and for one copy that synthesis built at another drive strength than its source, clones its data cone onto the shared registers whose data that cone reads. The 792 rewritten register inputs are those of the X registers and register file entries of every row, and of the product registers and accumulators of rows 1 to 3, and no port reads an added register. With the added registers so replaced, the checker pairs every register by name and finds all of them and every port equal to release 1.2's. The second comparison needs no such replacement: from a reset on, every output of the revised tile equals release 1.2's in every cycle, with scan held off. A comparison with the added registers cut to free inputs instead counts the same 792 differing points, but its report lists only some of them, so it is not used.

Hold margin and Metal4 fill
---------------------------

The first sign-off of the revised tile on the kit's library gave +0.036 ns of hold at the fast corner, from ``w_op_in[28]`` to ``op_fields[28]``: the copies add 86 sinks to the op register's gated clock, whose branch now reaches the op register 0.10 ns after the reference register of the port budgets. ``flow/r1.3/vpa_tile.tcl`` sets the repair's hold margin to 0.1 ns, against release 1.2's 0.05 ns. Repair then placed 51 hold cells instead of 26 (386.5 um2, 0.18% of the cell area, against the 8% limit), sign-off's hold became +0.081 ns and the tile's own hold with the fill grounded +0.083 ns, and the flow's setup slack moved from +0.588 to +0.614 ns.

The revised tile has less free Metal4 than release 1.2's. The fill script's sweep of the tile gives Metal4 35.12% at 1.2 um, 35.74% at 1.1 um and 37.12% at 1.0 um, so the derivation of release 1.2, the largest distance that keeps about a point over the 35% minimum, gives 1.0 um for the tile (``flow/r1.3/fill.toml``). The top keeps 1.2 um, so its fill outside the tiles stays release 1.2's. Metal3 reaches 35.10% at the kit's least distance of 0.42 um and cannot be given more room by distance. With the denser Metal4 the tile's worst path with fill went from +0.434 to +0.433 ns, and +0.223 ns at 10% more wire capacitance both ways, so the tile loses 0.21 ns for each 10%.

Not checked
-----------

The derate was tried at 1.05 (none), 1.10 and 1.20 only, and the hold margin at 0.05 and 0.1 ns only.
