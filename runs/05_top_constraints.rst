Top constraints for the resets and the scan ports
=================================================

The flow checks of the placed top reported one unconstrained endpoint in every mode, and the shift constraints timed the top's ``pclk`` chain on ``clk``.

.. code-block:: text

   FAIL constraints: Warning: There is 1 unconstrained endpoint.
   FAIL constraints:   u_reset.u_sync.stage1$_DFF_P_/D

``rst_n`` enters the compute reset block as data, into the first stage of a two-stage synchronizer. The port had no input delay, only the bound of ``set_max_delay 5.0 -ignore_clock_latency``. A path from a port without a clock has no setup check at a register's data pin, so the bound did not make the endpoint constrained. Both resets now take their own domain's clock with no delay (``rst_n`` on ``clk``, ``presetn`` on ``pclk``). The bound then replaces the setup and recovery checks, and ``set_false_path -hold`` still removes the hold checks. ``check_setup`` has no warning left, and ``presetn`` no longer shows as an input without a delay.

Chain 3 is the top's own ``pclk`` chain. The port constraints now name the chains by clock, and every mode gives ``scan_in[3]`` and ``scan_out[3]`` the ``pclk`` budget (``$bus``) and the other fifteen the ``clk`` budget.

.. code-block:: text

   u_reset.u_sync.stage1$_DFF_P_/D (sg13g2_sdfrbpq_2)    4.65    0.20    4.46 (MET)   max_delay
   u_bridge.apb_rdata[11]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)   39.42   10.23   29.19 (MET)   group pclk
   flow: flow checks: constraints, macros and supplies pass
   func: flow checks: constraints, macros and supplies pass
   shift: flow checks: constraints, macros and supplies pass

The scan input budget of the layout's constraints was raised in a later run. The tiles' timing views keep the setup check of ``scan_in``, which ``scan_en`` does not switch off, so the functional mode times ``scan_in[15]`` into tile 5, 2.5 mm from its pin. With 1.0 ns in the layout's constraints that path was left on ``sg13g2_buf_1`` repeaters (3.3 ns for the wire) and missed by 0.50 ns at sign-off, where the functional mode gives it 3.0 ns. The layout now times ``scan_in`` at 3.0 ns too, and ``scan_en`` stays at 1.0 ns. A trial that gave the functional mode 1.0 ns instead failed the sign-off ``sdc`` check, which holds every port to at least 3.0 ns.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - unconstrained endpoints (each mode)
     - 1
     - 0
   * - ``scan_in[3]`` in shift mode
     - on ``clk``
     - on ``pclk``
   * - ``scan_in[15]`` to ``u_tile_5/scan_in[1]``, sign-off setup
     - -0.499 ns
     - met (worst setup of run 07 +0.77 ns)

Unchecked: the shift-mode paths of the ``pclk`` chain were only seen in the sign-off slack groups of run 07, not traced through the chain by simulation.
