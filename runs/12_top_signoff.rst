Top whole sign-off run
======================

The routed top of run 07 was signed off as a whole with ``signoff run signoff/vpa_top.toml`` at commit fffcdd7, after the tile's whole run had passed on the same GDS and RTL (run 11). A second whole run with ``--record`` wrote the top's figures into ``runs/signoff.csv`` and ended ``SIGNOFF OPEN vpa_top (not signed off): 27 passed; open: gatesim, power, ir``.

::

    PASS  slack        45 of 45 items passed, 67 s
    PASS  crossings    6 of 6 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  rtl          7 of 7 items passed, 347 s
    PASS  lvs          11 of 11 items passed, 529 s
    PASS  drc          3 of 3 items passed, 568 s
    OPEN  gatesim      2 of 24 items passed, 704 s
            fail synth/test=kernels,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
            ERROR 23479000: DRAIN 0 word 0, bank 0 address 147: expected d1bda21b80eb7fff seen 00a60038009800af
    OPEN  power        0 of 1 items passed, 292 s
    OPEN  ir           0 of 1 items passed, 292 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL vpa_top (not signed off): 27 passed; failed: record; open: gatesim, power, ir

The only failure, ``record``, was the missing row of the top in ``runs/signoff.csv``, which the second run wrote. Gate simulation, power and IR drop are open and listed in ``signoff/pending``.

The bench fails on both the synthesized and the final netlist of the top, from every start state, while it passes on the RTL, also from a random start (Verilator with ``--x-initial unique``), and the final netlist is proved equal to the RTL by the equivalence and RTL checks. In that simulation the tiles are RTL and the top is the netlist. A monitor on tile 0 shows the same op, bank word, halo and weight inputs at the sampled clock edges as in the RTL run, but different results on ``n_wdata``, so the tiles take some input in a different cycle. Replacing the kit's SRAM model by a plain one changed nothing. The cause is not found; a race between the netlist's clock-gate models and the tiles' gated clocks in this mixed simulation is the next thing to test.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at the slow corner, hold at the fast corner
     - +0.766 ns, +0.090 ns
   * - cell area, die area
     - 633,360 um2, 4,859,600 um2
   * - cells at synthesis
     - 14,506 (own logic, SRAMs and tiles as instances)
   * - wire length
     - 3.61 m
