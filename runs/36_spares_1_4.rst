Release 1.4 through the top's spare cells
=========================================

A functional reading of release 1.3's sources against the interface and the specification, and release 1.3's records, gave five findings, K1 to K5 (design review table). Release 1.4 answers K1 and K3 in the hardware, K2 in the interface, K4 in the records and K5 in the sign-off configurations. The hardware changes are made in metal alone on the routed release 1.3 top, through its spare cells, for the first time.

The findings
------------

K1: ``presetn`` clears the bridge's request registers ``write``, ``addr`` and ``wdata`` asynchronously, while the compute domain samples them without a synchronizer in the cycle in which it performs the access. A fall of ``presetn`` just before the ``clk`` edge that ends that cycle can write a mix of old and new bits, or another register. The fix takes the reset off those 43 registers (``eco/r1.4/03_request_fields.patch``); ``req`` keeps its reset.

K2: KCYCLES reads one less than the interface defined, because the sequencer's counter counts from the cycle after the start. The interface now defines KCYCLES as the hardware counts it and gives its exact value for each kernel class run alone from idle. The table was measured on release 1.3's RTL over 4,787 kernels (every count and tap count, halo case, EWISE function and activation bank, with and without NOWB and KEEP), and every reading equals it; a CONV3X3 of 64 blocks reads 662 as before. The reference model holds no cycle counts, so the table lives in the interface and in the bench's ``kernel_cycles()``.

K3: for one cycle at the end of every kernel, STATUS read DONE already counting the kernel while KBUSY was still 1 (0x00010001 for the first kernel). KBUSY now reads both contexts' valid bits ANDed in the cycle in which a kernel ends, and their OR otherwise (``eco/r1.4/04_kernel_busy.patch``), so a second running kernel still holds it.

K4: run 33 quoted the synthesis tool's note and the equivalence checker's verdict lines. They now stand in the tools manual, section Log excerpts, and run 33 states the results in its own words.

K5: sign-off read the flow platform's LEF files. Release 1.4's configurations list the kit's technology and cell LEF files under ``[platform]`` and the kit's SRAM LEF under the SRAM's ``[[macro]]``. A whole run of the release 1.3 tile with them gave SIGNOFF PASS with the same figures as before (setup +0.529 ns, hold +0.081 ns), so no item fails for the tool and no pending row is needed.

Changed points
--------------

``make top-1.4`` builds release 1.3's top, synthesizes the release 1.4 sources in the ECO's mode into ``build/top14``, takes the changed points from the equivalence checker against release 1.3's synthesis netlist, and runs the spare stage on the routed release 1.3 top before its fill (``build/top_rev13``). The first comparison ended with a single refuted trace and a list marked as cut short, because synthesis names a register after its kind and the 43 registers without a clear had new names, so the checker could not pair them (tools manual, section Equivalence). With the kinds dropped from the names in the compared copies, all 24,819 points were compared, none undecided, and 47 changed. The points keep the new netlist's names, with their kinds, as the release 1.1 ECO's cone copy expects; a first clean build that wrote them without kinds stopped there::

    register u_bridge.addr[0]$_DFF_P_ RESET_B        (and 42 more: addr[9:0], wdata[31:0], write)
    register u_config.rdata[0]$_DFF_PP0_ D
    register u_config.rdata[1]$_DFF_PP0_ D
    register u_config.rdata[2]$_DFF_PP0_ D
    register u_config.rdata[4]$_DFF_PP0_ D

``scripts/eco_points.py bits`` maps each point. Bits 0 to 2 of REVISION change (0x0103 to 0x0104), so their loads move between the tie cells of their pairs. A register whose reset pin the new netlist ties high is released. ``u_config.rdata[0]`` and ``rdata[4]`` read KBUSY, which no revision bit makes, and are listed in ``flow/r1.4/answered.txt`` as answered by the release's patch, ``flow/r1.4/kernel_busy.tcl``. The mapping fails on a point that none of the three answers, and on a listed point that the comparison does not find::

    47 points, 3 revision bits to move, 43 registers released from reset, 2 points answered by the patch

The spare stage
---------------

``flow/eco/spare_patch.tcl`` reads the routed release 1.3 top, moves the revision loads, moves the 43 reset pins to six constant-one nets, each driven by a spare gate of the ``config`` group with its inputs left on their tie net and loaded with at most eight pins in order of position, and sources the release's patch. That wires two ``sequencer`` multiplexers: the first gives both contexts valid (select context 0, inputs a tie and context 1), the second selects it while ``u_kernel_pipe.u_done.q`` (the kernel's end) is 1 and the existing OR of both bits otherwise, and the OR's two loads, the STATUS read multiplexer and the IDLE gate, move to its output. The patch finds the OR by its inputs and the registers by their RTL names::

    spares: 43 registers released from reset by 6 gates
    spares: 46 lines, 8 spares used, 31 nets routed again, 0 antenna nets

The router left no violation, and the cell count is unchanged. The specification, section Revisions and spare cells, lists each spare used, the net that it drives and its loads. Left after the release: ``config`` 2 inverters, 2 NAND2, 2 NOR2, 3 MUX2, 3 buffers, 3 flip-flops; ``sequencer`` 4, 4, 4, 1, 3, 3; the other five groups their full mix. Three buffers of the bridge's reset tree (``rebuffer1135``, ``rebuffer1139`` and ``rebuffer1142``) drove only released pins and are left in place without loads, since no cell may be removed.

Fill
----

``make fill-top-1.4`` fills ``build/top14`` again with release 1.2's settings. The rerouted constant and KBUSY nets take room on Metal2 to Metal5: 366,467 shapes against release 1.3's 366,821 (Metal2 -3, Metal3 -4, Metal4 -174, Metal5 -173). Every layer stays within its density range; Metal4 is 21.90% of the die outside the held instances, against 21.91%.

Frozen check
------------

The top's configuration holds a ``[frozen]`` table against the routed release 1.3 top with its fill (``build/top13_fill/final.def``), keeping ports, netlist, placement, base layers, pins, pin order, outline and TopVia2 and TopMetal2, and goals that hold cells added, removed, moved and resized at 0. The first whole sign-off of release 1.4 passed every check but frozen, which listed 49 changed cells (the first five, then "and 44 more")::

    FAIL  frozen       8 of 9 items passed
            fail netlist: 49 changes: eco_13497 (was sg13g2_a22oi_1 ... B1=eco_13330.X ..., is ... B1=spare_sequencer_mux2_1.X ...), ...

The 49 are the 43 request registers, the two sequencer multiplexers and the four loads that moved (``eco_13497``, ``eco_13530``, ``eco_13551`` and ``eco_13576``). The spare gates that drive the constants keep their tied inputs and gain only an output net, which the check does not count as a change. With those names under ``except`` the check passes::

    PASS  frozen       10 of 10 items passed
            note: netlist: frozen.except allows 49 changes

Sign-off's figures for the change are 0 cells added, removed, moved and resized, and 174 nets rerouted: the router also moves the wires of neighbours of the 31 nets that the stage routes again.

The reset-domain check
----------------------

``make own-reset-domains`` (``scripts/check_reset_domains.py``) traces each register's clock and reset in the flat netlist and fails a register that another domain samples without a synchronizer while a reset asynchronous to that domain clears it. ``u_config.rdata`` and ``u_config.error`` are listed as allowed, with the reason that the bridge replaces a capture that a compute reset may reach by an error response. On release 1.3's top (``make reset-domains-r1.3``) it fails exactly the request registers::

    FAIL  u_bridge.addr[0] on pclk, sampled by u_config.error D on clk and 43 more, reset by u_bridge.u_reset_sync.stage2 on pclk
    reset domains verdict: FAIL

On release 1.4's top the same 43 are sampled directly with no asynchronous reset, 33 registers are allowed, 3 crossings are synchronized, and the verdict is pass. The tile has one domain, 1,332 registers and no crossing. Two small netlists in ``tests/cases/reset_domain_bad`` show it failing and passing (``make own-reset-domains-fails``).

The bench
---------

``eco/r1.4/05_bench_checks.patch`` adds three checks to existing runs, since sign-off allows 12 runs and the bench has 12: KCYCLES of 28 kernels alone from idle equal to the interface's table (``workload``); an APB read of STATUS performed in each cycle from a few before to a few after the end of a CONV3X3, a LOAD, a DRAIN, a NOP and a reserved opcode, each read showing the operation either running or finished, and the same across two CONV3X3 that run together, where KBUSY must stay set until the second ends and DONE may only count up (``apb``); and a DESC3 write whose old and new values differ in every byte, cut by ``presetn`` in each ``clk`` cycle of its crossing, which must keep its whole old or its whole new value, and the new one when the request was sampled before ``presetn`` fell (``resets``). Built with ``DESIGN_PROBES``, the bench also asserts that the request fields never change but when an access starts, and checks that every cycle of each STATUS window was read; sign-off builds the bench without those probes, because it runs the bench on netlists too, so ``make bench-probes`` runs them. On release 1.3's RTL with the release 1.4 bench (``make bench-probes-r1.3``)::

    ERROR ...: STATUS sampled 42 cycles after a CONV3X3 of 2 blocks was accepted: STATUS 00260101 is neither running (DONE 37, busy bits 0001) nor finished (DONE 38, IDLE)
    ERROR ...: presetn 5.90 ns after the request of a DESC3 write, in cycle 1 of its crossing: DESC3 kept its old value 668b9190, though the request was sampled 3.75 ns before presetn fell
    ERROR ...: the bridge's request fields changed to write 0 addr 000 wdata 00000000 with no access starting (presetn 0)

The LOAD, DRAIN and NOP sweeps pass on release 1.3, as the finding says, and so does the first end of the two-kernel sweep; its second end fails like the single kernel. ``make bench-probes-fails`` runs the apb run on a copy of release 1.4's RTL whose KBUSY clears whenever a kernel ends, and passes only on the two-kernel sweep's failure::

    ERROR 91601000: STATUS sampled 42 cycles after the first of two CONV3X3 of 2 blocks was accepted: STATUS 003a0110 is neither both running (DONE 57), the second alone (DONE 58) with KBUSY alone, nor both finished (DONE 59, IDLE)

 REVISION also differs there (0x103 against 0x104), which the runs report apart. Each new check was also seen to fail on a scratch mutant: KCYCLES counting the start cycle, ``wdata[15:0]`` cleared at ``presetn``, ``addr`` reset to SCRATCH's offset, a sweep stepped by two cycles and a blinded probe. The second kernel's start is worked out at the ports as its end less its KCYCLES and must fall before the first's end (22 cycles before it in release 1.4). The apb run rose from 14,928 to 20,022 simulated cycles and stays far inside sign-off's budget.

Not checked
-----------

- Zero-delay simulation cannot show a partial asynchronous clear or metastability. In release 1.3 the cleared fields sent the write to ID, which the bench sees as a lost write, not as the mixed value of the finding; the mix itself rests on the reset-domain check and on reasoning.
- A ``presetn`` fall well before the first sampling edge may give either outcome in the bench, since the interface allows both.
- Without the probes, which sign-off does not build, the cover of every STATUS cycle rests on the constant latency of the synchronizers.
- The STATUS sweeps cover a CONV3X3 of 2 blocks, a LOAD of 4, a DRAIN of 4, a NOP and a reserved opcode, each alone from idle with the streams ready, and two CONV3X3 that run together. A LOAD or DRAIN beside a kernel, QUEUED while another operation waits, and stalled streams are not swept. The cycle in which BADOP rises is not checked, since the interface gives none.
- The check that KCYCLES reads the same at every sample point of the two-kernel sweep was not seen failing on a bad input.
- KCYCLES is checked exactly only for kernels alone from idle. Only DESC3 is written under ``presetn``, with one pair of values.
- The reset-domain check recognizes synchronizers by structure alone, sees nothing inside the tiles and SRAMs, and stops at a clock mux.
