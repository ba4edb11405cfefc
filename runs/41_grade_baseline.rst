Release 1.5 in the 150 MHz grade
================================

Before any change for the 150 MHz grade, release 1.5's routed tile and top were timed at 6.666 ns with the grade's constraints (``CLK_PERIOD=6.666``, the tile's port budgets of the specification, section Speed grades). Sign-off's timing group ran on each level with its own ``--out`` (``signoff/r1.5/vpa_tile.150.toml`` and ``vpa_top.150.toml``, which read release 1.5's folders through the shared settings of release 1.6), and the own timing with the fill grounded ran in ``build/checks16base`` (``CLK_PERIOD=6.666 make own-fill-timing CHECKS=build/checks16base``). The margin at more wire capacitance was not run, since the timing with fill already failed.

Sign-off, without fill
----------------------

::

    vpa_tile.150: fail setup/func/slow_1p08V_125C: -0.18415 ns, g_product[3].rb[0]$_DFF_PN0_/Q to
      g_row[3].u_pe.u_mac.product[23]$_DFF_PN0_/D; 145 of 2728 endpoints miss, by 8.766 ns in all
    vpa_tile.150: fail recovery/func/slow_1p08V_125C: -0.17165 ns, rst_n to
      g_row[2].u_pe.u_mac.product[26]$_DFF_PN0_/RESET_B; 11 of 1332 endpoints miss
    vpa_top.150: fail setup/func/slow_1p08V_125C: -0.10142 ns, u_load_engine.u_request.q[6]$_DFF_PP0_/Q
      to u_bank_4.din[6]$_DFF_P_/D; 9 of 15906 endpoints miss, by 0.295 ns in all
    vpa_top.150: fail min_period/func/slow_1p08V_125C: -0.34543 ns, u_tile_0/clk; 6 of 6 endpoints miss

The top's ``min_period`` comes from the tile's model, whose worst internal path needs 7.011 ns.

.. list-table:: Failing and nearest classes, slow corner, slack in ns
   :header-rows: 1

   * - level
     - class
     - endpoints under 0.1 ns
     - worst
     - cause
   * - tile
     - multiply, product operands to the product register
     - 48
     - -0.184
     - laid out for 7.5 ns
   * - tile
     - reset recovery, ``rst_n`` to the MAC product registers
     - 18
     - -0.172
     - a chain of 13 buffers from the ``rst_n`` pin, 3.24 ns, behind the pin's budget of 3.0 ns
   * - tile
     - register file write through the ALU
     - 325
     - -0.118
     - laid out for 7.5 ns
   * - tile
     - accumulate, 40 bits
     - 7
     - -0.085
     - laid out for 7.5 ns
   * - tile
     - op wavefront, ``w_op_in`` to the held fields' clock gate
     - 1
     - +0.076
     - the compare of the held fields, at the grade's input budget of 2.95 ns
   * - top
     - load engine's write data to the banks
     - 4
     - -0.101
     - one register drives the write data of eight banks across the die
   * - top
     - op and pixel stream inputs to their first registers
     - 108
     - -0.042
     - the fixed budgets of 3.8 and 3.4 ns leave less of the shorter period
   * - top
     - the last reset stage to the tiles' ``rst_n`` pins
     - 1
     - +0.047
     - one register for the whole domain
   * - top
     - SRAM read data to its register
     - none
     - +0.346
     - the SRAM's clock to data
   * - top
     - reset recovery inside the top
     - none
     - +0.769
     -

The flat hops between tiles kept 2.48 ns or more with the fill grounded.

With the fill grounded
----------------------

.. list-table:: Own timing on the extraction with fill, 6.666 ns
   :header-rows: 1

   * - report
     - setup (ns)
     - worst path
     - hold (ns)
   * - tile
     - -0.307
     - ``rst_n`` to ``g_row[2].u_pe.u_mac.product[26]``, recovery
     - +0.091
   * - top
     - -0.334
     - ``u_reset.logic_stage`` to the tiles' reset
     - +0.092
   * - flat
     - -0.334
     - ``u_reset.logic_stage`` to ``u_tile_0/g_row[2].u_pe.u_mac.product[26]``, recovery through the top's tree and the tile's chain
     - +0.092

Shift mode kept +1.88 ns at the top.

Diagnosis
---------

The worst paths with the fill grounded, at both levels, are the compute reset's release, as in release 1.5 at 7.5 ns (M1). Its cause is structural: one register's output reaches every reset pin of the domain, at the top through a tree of up to 20 levels and in each tile through the chain on ``rst_n``. The data classes miss by less than 0.2 ns, and both levels were laid out for 7.5 ns with no margin past it. The load engine's write data is the one data class whose wire spans the die.

What followed (run 42): the last reset stage is copied by region and by tile in the RTL (``eco/r1.6/03_reset_copies.patch``), each copy and the tile's ``rst_n`` get a balanced tree of their own, and both levels are laid out again at 6.666 ns.
