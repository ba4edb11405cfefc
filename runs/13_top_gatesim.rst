Top netlist simulation: the bench's input path
==============================================

Run 12 left the top's netlist simulation open: the bench failed on the synthesized and the final netlist of the top from every start state, while the RTL passed and the netlist was proved equal to the RTL. This run found the cause in the bench and checked the fix with ``signoff run signoff/vpa_top.toml --only`` runs, on the layout of run 07 (unchanged), with the bench of commit 50830d5.

Cause
-----

Sign-off's netlist simulation of the top (tiles as RTL, the top as its netlist) was rebuilt outside sign-off with monitors, and every register of the top was compared, cycle by cycle, with the RTL run of the same test (``test=writeback``, seed 1):

- The first register that differed was the operation input's head entry, at the first LOAD (405 ns): its source descriptor field held descriptor 0 (``0x0a``) where the operation named descriptor 6 (``0x00``). The kernels later read their first operand from the second operand's region, and the first bench error followed at 1159 ns.
- At the clock edge that took the operation, the netlist's port nets for ``op_data[27:25]`` carried the new word, but a NOR gate that reads ``op_data[27:26]`` still gave the value of the word that the bench had driven one cycle before. The gate had not been evaluated again after the bench's class wrote ``op_data`` through the virtual interface.

So the simulator that runs the bench at sign-off does not always evaluate a netlist's gates again when a class writes an interface member that they read. The RTL ran through the same path and passed by chance. The design's inputs are now module variables of the bench's top module, copied from the interface 1 ps after the events at which the bench changes them: the falling edge of clk for the streams, the falling edge of pclk or a change of ``presetn`` for the APB inputs, and each change of the resets and test controls (with the falling edge of clk as a fallback, ahead of the rising edge that the bench expects to see them). No design logic reads an interface member any more. The outputs already came back through the same module.

A bench check removed at 196ae2a, ``apb_ready`` low half a nanosecond after ``presetn`` falls, had failed sign-off's mutant build with no mutant on. It failed through the same fault, and it is back.

Results
-------

::

    vpa_top, --only bench,gatesim
    PASS  bench        16 of 16 items passed, 26 s
    FAIL  gatesim      24 of 25 items passed, 157 s
            fail pending/*: nothing fails under the pending row vpa_top:gatesim: remove the row

    vpa_tile, --only bench,gatesim
    PASS  bench        15 of 15 items passed, 27 s
    PASS  gatesim      24 of 24 items passed, 129 s

    vpa_top, --only power,ir, with signoff/pending empty
    PASS  power        4 of 4 items passed, 119 s
    PASS  ir           2 of 2 items passed, 222 s
    figures: power_mw=47.514

    vpa_top, --only bench,mutants, with the presetn check back
    PASS  bench        16 of 16 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 231 s
            note: survivor 8 (all): rtl/vpa_compute_reset.sv:28: u_reset.mem_stage stuck at 1 in 'mem_stage | test_mode', in the logic of u_bank_0.mem_rst_n
            note: survivor 11 (all): rtl/vpa_clock_gate.sv:8: u_tile_0.g_row[0].u_pe.u_regfile.g_entry[0].u_gate.clk inverted at pin CLK of u_tile_2.g_row[0].u_pe.u_regfile.g_entry[3].u_gate.u_cell
            note: survivor 26 (all): rtl/vpa_sync.sv:13: u_config.u_req_sync.stage2 is never reset
            note: survivor 94 (control): rtl/vpa_kernel_unit.sv:335: u_kernel_unit.u_operation.q[40] stuck at 0 in '!ewise_shift', in the logic of u_kernel_unit.need_own

The only gatesim failure was the stale pending row, which was then removed. The first two runs used the bench before the presetn check was restored; the last two used the bench of 50830d5. The mutant that leaves the bridge's reset synchronizer second stage without reset, a survivor in run 12, is now caught.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the workload, typical corner
     - 47.51 mW (SRAMs 30.47 mW, clock 6.88 mW, each tile 4.358 mW of its own run)
   * - static IR drop of the top
     - VDD 0.074% (0.89 mV), VSS 0.041% (0.50 mV), against the top's 2% share
