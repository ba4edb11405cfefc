Timing models on sign-off's extraction
======================================

Release 1.0 wrote both levels' Liberty models from the flow's single extraction at nominal RC for every corner, while sign-off times the slow corner at maximum RC and the fast corner at minimum RC. Against the flat timing on sign-off's parasitics, the top's slow model read the pixel outputs up to 0.2 ns early, and the fast model gave several hold figures optimistic. The top's own flow and sign-off read the tile through its models written the same way.

Fix
---

``flow/views_signoff.tcl`` writes each corner's model from that corner's sign-off extraction, one corner a session, from the constraints without ``set_driving_cell`` (``make LEVEL=vpa_tile signoff-views``, then the top's). It refuses a SPEF that leaves a loaded driver without parasitics. The top's views are written with the tile's views of the same corner. ``make handoff`` ships these models and compares each with the timing of its own layout on the same parasitics, at the slow, typical and fast corners: the top with the top and its six tiles timed flat, the tile with the tile's netlist alone. A figure fails when it differs by more than 5% and by more than 5 ps. The comparison's bad inputs in ``tests/cases/handoff_bad`` include a figure 60 ps (11.8%) off, which fails, and one 4 ps (10%) off, which passes.

The nominal models are still written by the flow, because the release-1.0 top is rebuilt from them as the start of the release 1.1 ECO. They are not handed off.

Results on the release-1.0 layout
---------------------------------

Measured on the release-1.0 build (df1006c with the new scripts), failing figures of each level and corner:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - nominal RC
     - largest difference, nominal RC
     - sign-off RC
     - largest difference, sign-off RC
   * - top
     - slow
     - 1 of 20
     - -196 ps, ``pix_*`` clock to output
     - 1 of 20
     - +40 ps, ``pix_*`` setup
   * - top
     - typical
     - 3 of 20
     - +34 ps, ``pix_*`` setup
     - 2 of 20
     - +31 ps, ``pix_*`` setup
   * - top
     - fast
     - 4 of 20
     - +102 ps, ``pix_*`` clock to output
     - 2 of 20
     - +25 ps, ``res_ready`` setup
   * - tile
     - slow
     - 16 of 34
     - -176 ps, ``w_x_out`` clock to output
     - 0 of 34
     - +12 ps, ``e_op_out`` clock to output
   * - tile
     - typical
     - 5 of 34
     - -36 ps, ``n_wdata`` clock to output
     - 1 of 34
     - +10 ps, ``w_x_out`` clock to output
   * - tile
     - fast
     - 7 of 34
     - +36 ps, ``w_x_out`` clock to output
     - 4 of 34
     - +9 ps, ``w_x_out`` clock to output

With each corner's own extraction, every output and clock tree path of both levels agrees within 12 ps. The ten figures that still fail are input setup. At the top, the ``pix_*`` and ``res_ready`` inputs carry up to 235 fF of wire from the south corners up the side strips, which the models lump into the pin. At the tile, ``clk`` carries 63 fF of wire (80 fF in the slow model), so the model clocks the registers 6 to 7 ps late. Timed again by hand with no driving cell, each failing figure agreed exactly, which confirms both causes. The top's misses were left to the buffers beside its input pins in release 1.1 (run 24). The tile does not change in release 1.1, and its five misses are listed in ``signoff/model_misses``.

Not checked: the comparison uses only the ``sg13g2_buf_4`` driver, and leaves out the top's scan, reset and test ports.
