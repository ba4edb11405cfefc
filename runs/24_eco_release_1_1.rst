Release 1.1 by ECO
==================

Release 1.1 adds the REVISION register and answers findings G1 to G4 on release 1.0. The RTL of release 1.0 stays frozen in ``rtl/``, and ``make release-source`` lays out the release 1.1 sources in ``build/r1.1`` by applying the patches of ``eco/r1.1``: the register (``01_revision.patch``), the bench's checks of it (``02_bench_revision.patch``) and the assertions of G2 (``03_assertions.patch``). ``make eco-top`` rebuilds the frozen top from committed files, synthesizes the patched RTL, and runs the ECO stages of ``flow/eco`` on the routed release 1.0 database. The tiles are not changed. This run is ``make signoff`` in the working tree at commit 4ca0340, with the hand-off of the same layout.

The patch
---------

``flow/eco/cones.py`` simulates the frozen and the new synthesis netlists on 32,768 random values of every register output, block output and port, the same values for the same names in both, with the revision tie cells taken as inputs since metal sets them. Of 24,819 register, block and output endpoints, 17 differ: ``u_config.error`` and ``u_config.rdata[15:0]``. Each gets the new netlist's fan-in cone, 263 cells with the 32 revision tie cells, up to register, block and port boundaries that keep their names. The 182 routed cells that drive nothing once the 17 registers are moved are removed, hold and repair buffers of the old cones among them. Sign-off's equivalence check then proves the patched layout equal to the new netlist, which covers what the random values leave unproved.

::

    24819 endpoints, 17 changed
    263 cells added, 263 nets added, 182 cells and 0 diodes removed
    patch: 263 cells added, 182 removed, 17 registers moved
    port buffers: 98
    eco: 396 cells added, 189 spare cells, 182 removed, 781 nets to route

``flow/eco/ports.tcl`` puts a ``sg13g2_buf_4`` beside each input pin whose load on the frozen layout's extraction exceeds 10 fF, or 20 fF at a clock pin: the 64 ``pix_data`` pins, ``pix_valid``, ``res_ready``, 13 ``op_data`` pins, 15 ``scan_in`` pins, ``scan_en``, ``rst_n``, ``apb_sel`` and ``pclk``, 98 in all (G4). ``flow/eco/spares.tcl`` adds the spare pool of the specification, 147 gates and flip-flops with 42 tie cells in seven groups. New cells go into free sites with every frozen cell locked. 105 of them moved more than 12 rows, the farthest by 80 um, since no site was free nearer the configuration registers.

The new cones load register outputs that the frozen layout had buffered to the fanout limit of 8, and the first sign-off found ``u_bridge.addr[2]`` driving 13 pins. ``repair_design`` now runs on the patch and inserted 35 buffers on 34 nets. In its first form it also resized three frozen buffers on the pixel paths, which the frozen check found moved (``rebuffer14984``, ``rebuffer25442``, ``rebuffer25537``). The frozen cells are now don't-touch during the repair, which then resized only 5 new cells.

Incremental global routing took the 765 touched nets, and the detailed router routed them in 3.8 s to 0 violations in 11 iterations, with 2 layer jumpers for antennas. ``check_antennas`` found none afterwards.

Sign-off
--------

::

    SIGNOFF PASS vpa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 151 s
            note: placement: frozen.except allows 182 changes
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults

The frozen check compares the final layout with the routed release 1.0 DEF, keeping pins, pin order, outline and placement. Its figures are 585 cells added, 182 removed, 0 resized, 0 moved and 1,184 nets rerouted. The goals of the top's configuration hold the moved and resized counts at 0. The spare flip-flops have their clock tied low, so the clock tree is unchanged, and no spare is on a scan chain. Sign-off's structure check needed no entry for the spares, whose inputs are tied and whose outputs are open.

The own checks passed 9 of 10 at first. The flat timing check failed on 184 drivers without parasitics, the open outputs of the spares and of the 16 unused revision tie cells, which drive no pin and so have no wire to annotate. The check now notes them with the unread inputs. The same cause stopped the hand-off's timing sessions, whose parasitic check was mended the same way.

``make handoff`` passed. The top's models now agree with the flat timing within 11 ps at every corner (G1). The tile's five misses of 6 to 7 ps, from the wire at its ``clk`` pin, are listed in ``signoff/model_misses`` (run 23). Every input of the top's slow model presents at most 18.2 fF (``clk``), where ``pix_*`` presented 234.6 fF and ``res_ready`` 210.0 fF.

Assertions (G2)
---------------

Each assertion of ``03_assertions.patch`` fired on its mutant made by hand in a copy of the RTL: the register-file entry, the request synchronizer, the valid bits' clock and the MAC issue in the bench's runs, and the register-file write only in a directed tile run, since no kernel program issues an idle micro-operation right after a register-file write. Sign-off's mutant runs read the RTL with assertions ignored and removed, and simulate Yosys's flattened netlist (``mutated.v`` holds no assertion, not even the bridge's ``ready_in_access``), so the six mutants survive as before, at 28 of 30 and 20 of 20 (top) and 29 of 30 and 17 of 20 (tile). The draw did not move. Immediate and concurrent assertions were both tried.

REVISION
--------

The bench's register model (``tb/vpa_tb_pkg.sv``) holds REVISION, since the reference model has no register map. The apb, config and resets runs read 0x00000101 without ``apb_slverr`` and write the register at each byte address, and sign-off's gate-level runs repeat them on the synthesized and the final netlist. On a copy of the RTL that reads 0x0102, and on the release 1.0 RTL, the three runs fail.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0 (run 20)
     - release 1.1 (this run)
   * - tile setup, hold
     - +0.375, +0.091 ns
     - +0.375, +0.091 ns
   * - top setup, hold
     - +0.915, +0.086 ns
     - +0.883, +0.086 ns
   * - flat setup, hold
     - +0.168, +0.076 ns
     - +0.168, +0.076 ns
   * - insertion, skew (limits 4.6, 0.6 ns)
     - 2.440, 0.501 ns
     - 2.440, 0.501 ns
   * - top utilization of its own area (52%)
     - 53.1%
     - 53.3%
   * - hold cells (under 8%)
     - tile 0.36%, top 4.36%
     - tile 0.36%, top 4.33%
   * - IR drop, both levels added (3%)
     - VDD 0.051%, VSS 0.056%
     - VDD 0.229%, VSS 0.120%
   * - power on the workload
     - 53.22 mW
     - 53.68 mW
   * - largest input capacitance (20 fF)
     - 234.6 fF (``pix_*``, slow model)
     - 18.2 fF (``clk``)
   * - top models against flat timing, largest difference
     - 196 ps
     - 11 ps
   * - coverage, lines and branches
     - tile 99.3%, 98.7%; top 99.8%, 99.5%
     - the same
   * - mutants caught, all and control
     - tile 29, 17; top 28, 20
     - the same
   * - conv3x3
     - 662 cycles
     - 662 cycles
   * - scan
     - 16 chains shift
     - 16 chains shift
   * - antennas, DRC, LVS
     - pass
     - pass

The top's setup fell by 32 ps, because the ECO and sign-off now read the tile's slow models at maximum RC. The flow's own extraction gives +0.860 ns against +1.001 ns for release 1.0 with the nominal models. The top's IR drop rose to 0.215% on ``VDD`` at the buffers beside the pixel pins, which sit close together in the south-west corner rows, against its 2% share.

Not run: the hand-off check of the top's scan, reset and test ports against flat timing, and any measure of the block with the SoC's fill. A metal-only change of a revision bit was tried later (run 26), one through the spares was not.
