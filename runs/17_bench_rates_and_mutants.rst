Bench: stream rates and the surviving mutants
=============================================

The Kinghorn-VPA interface now gives the stream rates (section Stream rates), and the result output holds seven words (commit 9fa9619), but the bench only printed the strip figures that the rates drive. Nine mutants also survived the draws of both levels while the bars passed. This run adds bench checks for both, on the RTL of 9fa9619, and judges them with ``signoff run ... --only`` runs of both levels.

Stream rates
------------

The workload run now ends with a directed part on resident data, with ``pix_valid`` and ``res_ready`` held at 1 and no kernel running. A LOAD and then a DRAIN of 1, 3 and 64 blocks, of a column region and of a weight region, must each move their N words in N consecutive cycles. A LOAD of 32 blocks beside a DRAIN of another region must do the same, because the LOAD is served first. The run prints the rates over the cases alone::

    FIGURE load_words_per_cycle 1.000
    FIGURE drain_words_per_cycle 1.000

The check was seen to fail on the result output as it was before 9fa9619, in a copy of ``rtl/`` outside the repository with ``DEPTH`` set back to 4 in the result output, built and run as sign-off builds the bench (``+test=workload``)::

    ERROR 135405000: DRAIN of 1 column blocks took 9 cycles for its 6 words, with its partner ready throughout and no kernel running
    ERROR 147206000: DRAIN of 64 column blocks took 669 cycles for its 384 words, with its partner ready throughout and no kernel running
    ERROR 150647000: DRAIN of 64 weight blocks took 221 cycles for its 128 words, with its partner ready throughout and no kernel running
    FIGURE drain_words_per_cycle 0.579
    BENCH FAIL

Five DRAIN cases failed there, and every LOAD passed. The strip figures of that copy were 1,333 and 380 cycles, those of the review finding. A DRAIN beside a running kernel is not checked, because the interface does not say which bank cycles a kernel holds.

Surviving mutants
-----------------

Three survivors now fail a check at the ports:

- The SRAM pin registers' reset held inactive (top 8) lets the SRAM take one more access after the reset has taken effect. The resets run cuts a LOAD with every pixel word offered at once, at words 10 and 41, and requires every word that went in after the first edge that sampled ``rst_n`` low to keep its old bank value, since the interface (section Resets) drops such a transfer. The design writes no word taken after that edge, and the mutant writes the first one.
- The tile's shift clamp stuck off (tile 14) shows only on a sum whose bits 38 and 39 differ, so the writeback run now also writes back 2^39 - 1 and -2^39 with shift counts 40 and 63, which must give the results of 39.
- The needless bank read of the EWISE shifts (top 94) makes the read of the next block meet the previous block's write, so the sequencer inserts an idle micro-operation in every block. The Kinghorn-VPA specification (sections Micro-operations and Bank cycles) gives the shifts one read and one write in every four cycles, which never meet, and CONV3X3 blocks that need no idle cycle. The workload run therefore requires KCYCLES of each, run alone, to grow by exactly 4 cycles a block (10 for CONV3X3) from 32 to 64 blocks. The design gives 278 cycles for 64 blocks of shl, the mutant 319.

::

    8,all,caught,test=resets,"rtl/vpa_compute_reset.sv:28: u_reset.mem_stage stuck at 1 in 'mem_stage | test_mode', ..."
    94,control,caught,test=workload,"rtl/vpa_kernel_unit.sv:335: u_kernel_unit.u_operation.q[40] stuck at 0 in '!ewise_shift', ..."
    14,all,caught,test=writeback,"rtl/vpa_tile.sv:83: 'op.shift > SHIFT_LIMIT' stuck at 0 as the condition of ..."

The others cannot be told from the design at the ports under the specification:

- The second stage of the configuration request synchronizer without reset (top 26) differs from the design only between the clock edge at which the compute reset falls and the next edge, and it feeds only logic held in the same reset. The specified minimum length of ``rst_n`` keeps the clock running through the reset, so the stage is cleared before the reset ends, with the clock stopped or not.
- The register-file entry gate clocked on the wrong edge (top 11) loads the same value half a cycle early. No micro-program reads an entry in the half cycle after writing it. Scan shift at RTL does not show it either, because the chains are stitched after placement and ``scan_out`` is 0 in the RTL.
- The register-file write enable without ``valid`` (tile 10 and 111) repeats the last write while idle micro-operations pass. Every repeated write stores the same value, except after m1 of EWISE, and m2 never waits, because its only bank cycle is a write 17 cycles ahead that no earlier reservation or stream claim can hold.
- The MAC issue on every valid micro-operation (tile 103) loads products that the next ``mac`` start overwrites before any write-back reads them, and the valid clock enable held on (tile 93) loads zeros into registers that already hold zeros.

Assertions inside the design were tried and left out. Sign-off's design check fails a bench that reaches inside the design (``fail bench/inside: 1 places where the bench reaches inside the design: tb/vpa_tb.sv:153 dut.u_config``), the netlist simulation is built with the same defines as the RTL bench, and the mutant runs simulate a flattened netlist of the top, in which the names of the RTL's instances do not exist. Such an assertion could therefore neither be kept out of the netlist builds nor catch a mutant.

Results
-------

::

    vpa_top, --only design,bench,coverage
    PASS  bench        16 of 16 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 26 s
    figures: bench_conv3x3_cycles=662 bench_strip64_cycles=1051 bench_strip32_cycles=330 bench_load_words_per_cycle=1 bench_drain_words_per_cycle=1

    vpa_top, --only mutants
    PASS  mutants      2 of 2 items passed, 195 s
            note: survivor 11 (all): rtl/vpa_clock_gate.sv:8: ... inverted at pin CLK of u_tile_2.g_row[0].u_pe.u_regfile.g_entry[3].u_gate.u_cell
            note: survivor 26 (all): rtl/vpa_sync.sv:13: u_config.u_req_sync.stage2 is never reset

    vpa_tile, --only mutants
    PASS  mutants      2 of 2 items passed, 93 s
            note: survivor 10 (all): rtl/vpa_tile.sv:86: op[0] stuck at 1 in 'op.valid && op.rf_we', in the logic of g_row[0].u_pe.rf_write
            note: survivor 93 (control): rtl/vpa_tile.sv:100: product_wb inverted in 'incoming.valid || op_valid || ...', in the logic of valid_busy
            note: survivor 103 (control): rtl/vpa_tile.sv:81: 'op.mac != MAC_NONE' stuck at 1 in 'op.valid && op.mac != MAC_NONE', in the logic of mac_issue
            note: survivor 111 (control): rtl/vpa_tile.sv:86: op[0] stuck at 1 in 'op.valid && op.rf_we', in the logic of g_row[0].u_pe.rf_write

The draws of both levels are unchanged by the edits.

.. list-table::
   :header-rows: 1

   * - check
     - before (9fa9619)
     - after
   * - top survivors
     - 8, 11, 26, 94
     - 11, 26
   * - top mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - tile survivors
     - 10, 14, 93, 103, 111
     - 10, 93, 103, 111
   * - tile mutants, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - top coverage, lines and branches
     - 99.77%, 99.53%
     - 99.77%, 99.53%
   * - tile coverage, lines and branches
     - 99.27%, 98.68%
     - 99.27%, 98.68%
   * - bench run time, the twelve runs of the top
     - 15.1 s (1,173 us simulated)
     - 15.1 s (1,211 us simulated)
   * - stream rates checked
     - none
     - LOAD and DRAIN alone, LOAD beside a DRAIN

The twelve runs also pass in the project's simulator, four-state, in 14 s. A netlist simulation of the top (``--only gatesim``) builds and runs on the netlists in ``build/``, which were made from the RTL before 9fa9619: 22 of 24 items pass, and the workload run fails on both netlists from every start at the DRAIN rate, as the copy with four entries did::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 135405000: DRAIN of 1 column blocks took 9 cycles for its 6 words, with its partner ready throughout and no kernel running

The netlists must be rebuilt from the current RTL before that check can pass.

Not checked: the rates of a LOAD or DRAIN beside a running kernel, and a reset with the clock stopped, which was argued for the survivors above but not run. Six mutants remain listed. The figures file of the record check (``runs/signoff.csv``) still holds the strip figures from before 9fa9619 and does not hold the two rate figures.
