Release 1.1
===========

Release 1.1 is commit 3297c8f. From a clean checkout of it, with an empty ``build/``, ``make signoff`` laid out the release sources, rebuilt the tile and the frozen release 1.0 top, ran the ECO, ran both whole sign-off runs and the own checks, and passed. ``make handoff`` then built and read back every hand-off view, and ``signoff run --release`` ran on the tile and then on the top. The sequence took 32 minutes, from 13:15 to 13:47, and ended with exit status 0.

::

    make signoff
    SIGNOFF PASS vpa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 148 s
            note: placement: frozen.except allows 182 changes
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults
    10 passed, 0 failed

    make handoff
    liberty_vpa_tile_typ.txt: open  34 figures compared, 1 off by more than 5% and 5 ps and listed in signoff/model_misses
    liberty_vpa_tile_fast.txt: open  34 figures compared, 4 off by more than 5% and 5 ps and listed in signoff/model_misses
    liberty_vpa_top_slow.txt: pass  20 figures compared, none off by more than 5% and 5 ps
    liberty_vpa_top_typ.txt: pass  20 figures compared, none off by more than 5% and 5 ps
    liberty_vpa_top_fast.txt: pass  20 figures compared, none off by more than 5% and 5 ps

    signoff run signoff/vpa_tile.toml --release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vpa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    signoff run signoff/vpa_top.toml --release
    PASS  frozen       5 of 5 items passed, 139 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vpa_top: 32 passed; not applicable: rebuilt, faults

The frozen release 1.0 top that the clean checkout built is byte for byte the routed DEF of release 1.0 (run 21), so release 1.0's layout is still built from committed files and is the ECO's start. The ECO's layout and the tile's equal those of run 24 byte for byte, and every sign-off figure, own check and hand-off report equals run 24's. The frozen check gave 585 cells added, 182 removed, 0 resized, 0 moved and 1,184 nets rerouted. The record check compares the figures with ``runs/signoff.csv``, renewed by run 24, and passes at both levels. The own checks now number ten with the density check of run 22.

The hand-off comparison keeps the tile's five model figures open, listed with their cause in ``signoff/model_misses``, and every other check of the hand-off passes. Sign-off's own checks leave nothing open, and ``signoff/pending`` is empty.

Not run here: a metal-only change through the revision tie cells (tried in run 26) or the spares, and the block's timing with the SoC's fill.
