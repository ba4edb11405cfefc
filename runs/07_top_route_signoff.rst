Top routing, GDS and sign-off
=============================

The top was taken from the tree through global route, antenna repair, detailed route, fill, the final DEF, netlist and SPEF, and a GDS merged with the SRAM and tile layouts (``make LEVEL=vpa_top gds``), and the sign-off groups were run on it: the timing groups (``--only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics``, ``build/signoff/top_timing``), the layout groups (``placement,macros,grid,routing,antenna``, ``build/signoff/top_layout``) and the decks (``drc,lvs``, ``build/signoff/top_decks``). The whole layout flow of the top, from the floorplan to the GDS, takes about 1.5 minutes at four threads, the timing groups about 2.5 minutes and the layout groups under 2.

Each fix below went into the next run.

The DEF could not be read
-------------------------

The first sign-off runs stopped while reading the DEF.

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The grid's vias between Metal5 and TopMetal1 are made by the kit LEF's rule ``viaTop1Array``, which the flow platform's technology LEF, read by sign-off, names ``viagen56``. The fixed ``TopVia1EWNS`` via was tried first, but it does not fit on the 0.44 um Metal1 rails, so the rails lost their connection to TopMetal1 (PDN-0110, and the flow checks failed with PSM-0025). The grid keeps the generated vias, and ``flow/def_vias.py`` writes each via of a rule that the platform LEF lacks as its shapes in the final DEF (three vias on the top, none on the tile).

Electrical rules and port buffers
---------------------------------

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output15347/X 307.4 fF (at most 300)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: pix_valid, rst_n
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4043/X 326.1 fF (at most 300)

Sign-off reads the slow corner with the extraction rules' capacitance times 1.12, and the detailed routes through the gaps came out longer than their global routes. The repair on global routes now keeps 30% margin on capacitance and slew (``design_margins``). Setup repair had folded the buffers of 58 input ports into the logic behind them. Before global routing each input port that lost its buffer gets one again, and the port nets are held from then on.

Setup at sign-off
-----------------

The flow's last report read +0.5 to +0.6 ns at the slow corner while sign-off missed on long nets left on ``sg13g2_buf_1`` repeaters with slews of 0.9 to 1.6 ns.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.17164 ns, u_load_engine.u_request.q[73]$_DFF_PP0_/Q to u_bank_0.addr[3]$_DFF_P_/D
   fail setup/func/slow_1p08V_125C: -0.036653 ns, u_bank_5.u_band.q[31]$_DFF_PP0_/Q to u_result_output.g_entry[0].u_entry.q[31]$_DFF_PP0_/D
   fail setup/func/slow_1p08V_125C: -0.017113 ns, u_kernel_pipe.u_uop.g_stage[9].u_valid.q$_DFF_PP0_/Q to u_tile_0/n_halo_n[2]
   fail setup/func/slow_1p08V_125C: -0.16029 ns, u_load_engine.u_request.q[22]$_DFF_PP0_/Q to u_weight_1.din[22]$_DFF_P_/D

Setup is now repaired on the global routes with 0.6 ns in hand (``setup_margins``), and the layout's constraints hold every net to a slew of 1.0 ns, so that repair gives the long nets proper drivers. The kit's via resistance in the flow's estimates and extraction (run 06) brought the flow's slack within about 0.15 ns of sign-off's (+0.893 ns against +0.766 ns).

Antennas
--------

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net13990 on Metal4 at u_tile_0/w_x_in[47] (ratio 226.15, at most 200.00)

The diodes beside the tiles' inputs went in before global routing, and repair then cut some of those nets with buffers, so that a diode could end up upstream of the buffer. The diodes now go in after the repair on global routes (``after_repair``), and 1,320 are placed. The flow's own antenna check had passed that net. On the final GDS a stricter copy of the kit's antenna deck, which gives no credit to a diode that only a higher metal joins to the gate, found no marker (11 minutes on one core).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (placed, without fill), standard-cell area
     - 29,809, 633,362 um2
   * - die, aspect
     - 2747.04 x 1769.04 um, 1.55:1
   * - utilization over the top's own area (routed)
     - 56.1%, target 52% within 5
   * - global route, after repair and diodes
     - 443 tracks over the adjusted capacity, all horizontal with free tracks
   * - router violations
     - 0
   * - setup WNS and TNS, slow corner, sign-off
     - +0.766 ns, 0
   * - hold, fast corner, sign-off
     - +0.090 ns
   * - setup and hold, slow corner, flat with the tiles
     - +0.168 ns, +0.220 ns
   * - hold, fast corner, flat with the tiles
     - +0.069 ns
   * - insertion and skew, flat (``make own-clock-tree``)
     - 2.485 ns, 0.579 ns
   * - hold buffers
     - 2,438, 4.8% of standard-cell area
   * - antenna (sign-off)
     - 0 nets
   * - DRC (the kit's deck, main rules) and LVS
     - 0 markers, LVS clean
   * - TopMetal2 shapes in the DEF and GDS
     - 0

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  placement    3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed, 356 s
   PASS  lvs          11 of 11 items passed, 495 s

The decks took 8 minutes at four cores, without the kit's extra rules, which a top of over 10,000 cells leaves out as a release does (``[decks] extra_rules = false``). The tiles are taken as clean from their own sign-off run on the same GDS. A first LVS run failed on that item (``nothing shows that this macro is clean``) while the tiles' run was being redone, and passed once it had ended. A rebuild of the top from the floorplan gave the same DEF and GDS, byte for byte.

Failed or unchecked
-------------------

* ``make own-flat-timing`` fails on one item alone: five input ports that drive nothing in the netlist (``apb_enable``, ``apb_addr[1:0]``, ``op_data[9:8]``) have no parasitics in sign-off's SPEF. Every slack item of the flat runs passes.
* The testbench-based checks (bench, coverage, mutants, gate simulation, power and drop) were not run, since the RTL is still being debugged. The drop check needs the workload's power.
* The scan shift and reset simulations of the routed top were not run.
