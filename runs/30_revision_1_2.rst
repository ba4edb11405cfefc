Release 1.2 by a metal-only revision
====================================

Release 1.2 reads REVISION 0x00000102, where release 1.1 reads 0x00000101. The change is made on the routed release 1.1 top by moving the loads of revision bits 0 and 1 from one tie cell of each bit's pair to the other, so that only wires and vias change. ``make release-source RELEASE=r1.2`` lays out the release 1.2 sources in ``build/r1.2`` with the patches of ``eco/r1.1`` and then those of ``eco/r1.2`` (the RTL value and the bench's register model). ``make revision-top`` synthesizes them in the ECO's mode, takes the points that the release changes from the equivalence checker, and runs ``flow/eco/revision.tcl`` on ``build/top_eco/11_final.odb`` into ``build/top_rev``. The release 1.1 ECO now takes its changed registers from the same step. This run is commit faba11b with the line ``include flow/eco/revision.mk`` added to the Makefile.

Changed points
--------------

The checker compares the synthesis netlists of both releases register by register. Both syntheses keep every register's name, so every register and output pairs by name, and the report lists every point whose next state differs. The named tie cells are cut to inputs in copies of both netlists before the comparison, as the random simulation took them, because metal sets them. With the ties left as constants, release 1.0 against release 1.1 gives only 3 points (``u_config.error``, ``u_config.rdata[0]`` and ``u_config.rdata[8]``), since a bit that reads 0 in release 1.1 reads the same 0 as the unmapped offset did in release 1.0. The ECO would then copy no cone for the other 14 bits, and no later revision could set them in metal.

.. list-table::
   :header-rows: 1

   * - comparison
     - checker's points
     - random simulation's points
     - checker's time
   * - release 1.0 against 1.1
     - 17: ``u_config.error``, ``u_config.rdata[15:0]``
     - the same 17
     - 0.9 s
   * - release 1.1 against 1.2
     - 2: ``u_config.rdata[0]``, ``u_config.rdata[1]``
     - the same 2
     - 1.1 s

Each run compared all 24,819 points with none undecided. The point reader fails on a run that ends without an answer, on any undecided, open or broken point, on a list that is cut short and on an exit code that the report does not repeat. ``make revision-points-fails`` shows it failing on a report with one undecided point and on a run without an answer. ``cones.py`` took 2.0 s with the checker's points against 2.4 s for the random simulation, and wrote the same ``cones.patch`` byte for byte in both cases.

Release 1.1 rebuilt
-------------------

``make eco-top`` takes the checker's points and gives the same patch, so the stamps of the patch and route stages did not change and those stages were not run again. The finish stage ran again because the checkout's ``flow/def_vias.py`` is newer than the copied layout, and wrote ``final.def``, ``11_final.odb`` and ``final.v`` byte for byte equal to the copies of release 1.1 (``final.def`` sha256 6027324d...). The whole ECO was also run from synthesis on in a scratch folder, with the router at 4 threads. It took 27 s and gave the same three files byte for byte.

The revision stage
------------------

The stage matches each changed point to the revision bits in its fan-in cone on the routed layout, and moves a bit whose tie cell differs between the routed layout and the release 1.2 netlist. A point that reads no such bit fails the stage, because a metal-only change cannot make it (``u_config.error`` against release 1.2 fails so in ``make revision-points-fails``). So does a bit whose loads reach a register that the checker finds unchanged.

::

    2 points, 2 revision bits to move
      move u_config.g_revision[0].u_bit.u_high u_config.g_revision[0].u_bit.u_low
      move u_config.g_revision[1].u_bit.u_low u_config.g_revision[1].u_bit.u_high
    revision: eco_13497/A2 from eco_04914 (u_config.g_revision[0].u_bit.u_high) to eco_11142 (u_config.g_revision[0].u_bit.u_low)
    revision: eco_13530/A2 from eco_04948 (u_config.g_revision[1].u_bit.u_low) to eco_11132 (u_config.g_revision[1].u_bit.u_high)
    revision: 2 bits, 2 pins moved, 4 nets routed again, 0 antenna nets

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - release 1.1
     - release 1.2
   * - ``eco_04914``
     - bit 0 ``u_high``
     - ``eco_13497/A2``, Metal1 to Metal3
     - no load, no wire
   * - ``eco_11142``
     - bit 0 ``u_low``
     - no load
     - ``eco_13497/A2``, Metal1 to Metal5
   * - ``eco_04948``
     - bit 1 ``u_low``
     - ``eco_13530/A2``, Metal1 and Metal2
     - no load, no wire
   * - ``eco_11132``
     - bit 1 ``u_high``
     - no load
     - ``eco_13530/A2``, Metal1 to Metal4

The detailed router closed the two new routes in three iterations, from 2 violations through 4 to 0, and in doing so rerouted parts of 10 neighbouring nets whose connections stay as they were (``_04894_``, ``eco_04168``, ``eco_04169``, ``eco_04174``, ``eco_04918``, ``eco_04937``, ``eco_05032``, ``u_config.g_descriptor[3].descriptor[6]``, ``u_config.rdata[9]``, ``u_config.scratch[14]``). The antenna check found no violation. Outside its NETS section the final DEF is the same as release 1.1's, and its wires changed on Metal1 to Metal5 and their vias alone.

Sign-off
--------

A scratch copy of the top's configuration under ``build/`` read ``build/r1.2`` and ``build/top_rev``, and compared the final DEF with the release 1.1 DEF. Its first frozen run named the two moved loads::

    FAIL  frozen       6 of 7 items passed, 54 s
            fail netlist: 2 changes: eco_13497 (was sg13g2_a22oi_1 ... A2=u_config.g_revision[0].u_bit.u_high.L_HI ..., is ... A2=u_config.g_revision[0].u_bit.u_low.L_LO ...), eco_13530 (...)

With them listed under ``except``, the proposed table is::

    [frozen]
    start = "build/top_eco/final.def"
    keep = ["netlist", "placement", "pins", "pin_order", "outline", "base_layers", "ports"]
    except = ["eco_13497", "eco_13530"]
    reason = "the loads of REVISION bits 0 and 1, moved in metal from one tie cell of each bit's pair to the other"

::

    PASS  frozen       8 of 8 items passed, 53 s
            note: netlist: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 17 s
    PASS  gatesim      24 of 24 items passed, 140 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 against 1.0 (run 24)
     - release 1.2 against 1.1
   * - cells added, removed
     - 585, 182
     - 0, 0
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 1,184
     - 14
   * - base layers, pins, pin order, outline, ports
     - not compared, 0, 0, 0, not compared
     - 0 changes each

The equivalence check proved all 6,471 registers, 101 outputs and 4,290 macro inputs of the final netlist equal to the release 1.2 synthesis. The gate-level runs read ``build/r1.2``'s bench, which expects 0x00000102, on the synthesized and the final netlist. Both checks were also run with the unchanged release 1.1 layout in place of the final one, and both failed as they must::

    FAIL  equiv        5 of 6 items passed, 28 s
            fail registers: 2 of 6471 registers' next states differ from the synthesised netlist: u_config.rdata[0], u_config.rdata[1]
    FAIL  gatesim      21 of 24 items passed, 309 s
            fail final/test=resets: ... ERROR 1292000: read of 00000014: REVISION 00000101, expected 00000102

The failing registers of the equivalence check are exactly the checker's two points, and the config and apb runs failed on the same read.

.. list-table:: Runtimes
   :header-rows: 1

   * - step
     - wall time
   * - release 1.2 synthesis
     - 9 s
   * - changed points, release 1.1 against 1.2 (cut, checker, reader)
     - 2.3 s
   * - revision bits matched to the points
     - 1.3 s
   * - revision stage in the layout tool
     - 3 s
   * - GDS merge
     - 46 s
   * - release 1.1 ECO from synthesis, scratch folder
     - 27 s
   * - sign-off frozen, equiv, gatesim
     - 53 s, 17 s, 140 s

Not run
-------

``make revision-top`` was run as its steps and not as one command. This build folder lacks the tile's sign-off parasitics run, so the tile's sub-make would have run it and written the tile's timing views anew, and the steps were given those views as they are. The passing gate-level run was started without a core count and used about 8 cores, where every other run used at most 4. Timing, DRC, LVS, the antenna and IR checks of sign-off, the whole sign-off run and the hand-off of release 1.2 were not run, and the 10 rerouted neighbours were not timed. A change through the spare cells is still untried.
