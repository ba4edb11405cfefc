Metal-only revision trial
=========================

The specification says that a later revision is set by changing metal alone, by moving a revision bit from one tie cell of its pair to the other. This run tried it on the release 1.1 layout of run 25, in a scratch session that is not part of the flow, setting bit 1 and so REVISION 0x0103.

The session read ``build/top_eco/11_final.odb``, started incremental global routing, moved the one load of bit 1 (``eco_13530/A2``, in the read data cone) from the net of ``u_config.g_revision[1].u_bit.u_low`` to the net of ``u_high``, destroyed both nets' wires, and ended the incremental route with ``detailed_route``. The load's cell is don't-touch in the layout, which the session lifted around the move. The router finished with 0 violations.

A scratch copy of the top's configuration compared the result with the release 1.1 DEF, keeping base layers (the same cells in the same places, fill included), pins, pin order, outline and placement::

    PASS  frozen       5 of 5 items passed, 46 s
    base_layers: 0 changes, pins: 0 changes, pin_order: 0 changes, outline: 0 changes, placement: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

Sign-off's gate-level runs on the changed netlist then read the new value, which the release 1.1 bench rejects, as it must::

    FAIL  gatesim      21 of 24 items passed, 111 s
            fail final/test=resets: ... ERROR 1292000: read of 00000014: REVISION 00000103, expected 00000101

A change of one bit is therefore a change of two nets on Metal1 to Metal5 and their vias. Not tried: a change through the spare cells, and a whole sign-off of the changed layout.
