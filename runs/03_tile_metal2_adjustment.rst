Tile Metal2 adjustment and sign-off
===================================

Metal2's global-route adjustment was lowered from 0.65 to 0.5, with the 25.2 um Metal4 pitch of run 02. A trial at 0.6 still left one track over. At 0.5 the global route ended clean, before and after the repair on global routes.

.. code-block:: text

   Metal2           42090         24089           57.23%             0 /  0 /  0
   Total           205626         96967           47.16%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The whole layout flow, from the floorplan to the GDS, the three timing views and the picture, takes under a minute. The routed tile has 14,630 cells (206,589 um2, 57.2% of the core) and 18,240 fill cells. Hold repair added 102 buffers, 740 um2 or 0.36% of the cell area. The tree was also built once without ``-max_skew``. Its spread at the slow corner was then 0.128 ns against 0.071 ns with it, so the bound stays.

Sign-off
--------

The whole run (about 3 minutes) gave 20 passes. The failures are outside the layout.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          8 of 8 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  sdc          12 of 20 items passed
   ERROR bench        0 of 1 items passed
           error run: the bench does not build: %Error-MODMISSING: rtl/vpa_sram.sv:12:3: Cannot find file
           containing module: 'RM_IHPSG13_1P_256x64_c2_bm_bist' (a macro needs its [[macro]] entry, ...)

* ``sdc`` fails because the configuration gives no port budgets. With ``[[timing.port]]`` entries that repeat the budgets of the port constraints (a catch-all of 3.0 ns in and out with the ``sg13g2_buf_4`` driver and 20 fF, 3.3 ns on the east-west inputs, 5.0 ns on the north inputs, 4.275 ns on the east-west outputs and 4.0 ns on the north outputs), a trial configuration passed all 20 items.
* ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir`` need the testbench, which is the top's and names the SRAM macro. With a ``[[macro]]`` entry for the SRAM added in a trial configuration the bench built, but its runs then failed on the RTL as on the netlist (``DRAIN 0 word 0 ... expected 0047007700920096 seen 0049005f007a0056``), so the testbench or the RTL is not finished and the power and drop of the tile remain unmeasured.
* The record row in ``runs/signoff.csv`` was written by this run with ``--record``.

The picture ``vpa_tile.png`` beside this record is made from the routed DEF by ``make image-tile``. Fill cells are hidden in it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - this run
   * - setup slack, slow corner (sign-off)
     - +0.362 ns
     - +0.375 ns
   * - hold slack, fast corner (sign-off)
     - +0.081 ns
     - +0.091 ns
   * - clock latency and skew, slow corner (sign-off)
     - 1.160 ns, 0.076 ns
     - 1.163 ns, 0.068 ns
   * - insertion and spread at the slow corner, nominal RC
     - 1.104 ns, 0.072 ns
     - 1.103 ns, 0.071 ns
   * - global route overflow
     - 11 tracks
     - 0
   * - hold buffers
     - 0.30%
     - 0.36%
   * - estimated drop, VDD and VSS
     - 0.52%, 0.40%
     - 0.52%, 0.36%

Unchecked: the testbench-based checks, power and static drop by sign-off (the estimate stands in), and the kit's density rules, which the run leaves out unless the configuration asks for them.
