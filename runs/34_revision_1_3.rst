Release 1.3 revision in metal and the top's fill
================================================

Release 1.3 reads REVISION 0x00000103, where release 1.2 reads 0x00000102. ``eco/r1.3/01_revision.patch`` sets the RTL value and ``eco/r1.3/02_bench_revision.patch`` the bench's register model; the bench itself and the patches of earlier releases are locked and stay as they are. ``make revision-top-1.3`` builds release 1.2's top first, synthesizes the release 1.3 sources in the ECO's mode, takes the changed points from the equivalence checker against release 1.2's synthesis netlist, and runs the revision stage on the routed release 1.2 top before its fill (``build/top_rev``) into ``build/top_rev13``. ``flow/eco/revision_from.mk`` holds these stages for a revision that starts from any routed release in ``REVISION_FROM``; release 1.2's own stages in ``flow/eco/revision.mk`` are unchanged.

Changed points and moves
------------------------

The checker compared all 24,819 points with none undecided, in 0.7 s, and found one changed::

    1 points changed
      register u_config.rdata[0]$_DFF_PP0_ D
    1 points, 1 revision bits to move
      move u_config.g_revision[0].u_bit.u_low u_config.g_revision[0].u_bit.u_high
    revision: eco_13497/A2 from eco_11142 (u_config.g_revision[0].u_bit.u_low) to eco_04914 (u_config.g_revision[0].u_bit.u_high)
    revision: 1 bits, 1 pins moved, 2 nets routed again, 0 antenna nets

The load of bit 0 goes back to the high tie cell from which release 1.2 moved it. The router left no violation (an empty ``revision_route_drc.rpt``). The top's synthesis netlist of release 1.3 holds 15,192 cells against release 1.2's 15,414; sign-off's equivalence check takes it as the reference, and the layout takes no cell from it.

The top's fill
--------------

``make fill-top-1.3`` fills ``build/top_rev13`` again with release 1.2's settings, with the revised tile's LEF and GDS. Fill is cut from the free area of each layer as the routing leaves it, so only the shapes beside the two rerouted nets change: 366,821 shapes against release 1.2's 366,820, of which two Metal2 and Metal4 shapes are cut shorter and one Metal3 shape is added, all within 5 um of (70, 1662) um, where ``eco_13497``'s net runs.

Frozen check
------------

The top's configuration holds a ``[frozen]`` table against the routed release 1.2 top with its fill (``build/top_fill/final.def``), which keeps ports, netlist, placement, base layers, pins, pin order, outline and TopVia2 and TopMetal2, except the one load of ``eco_13497``. Its goals hold cells added, removed, moved and resized at 0. Both passed in sign-off (run 35)::

    PASS  frozen       10 of 10 items passed
            note: netlist: frozen.except allows 1 changes
    PASS  goals        6 of 6 items passed

The top's tile instances take the revised tile's LEF, whose pins, shapes and size are release 1.2's (run 33).
