Top congestion over the stack row
=================================

The first global route of the placed top (``make place-top``, no layer adjustments) overflowed on vertical tracks over the SRAM stack row, where every net between the tile band and the upper band must pass through the gaps beside the stacks on Metal2 and Metal4.

.. code-block:: text

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 152% near (1872.0, 1137.6) um.
   With 6133 tracks over 115% and 943 gcell edges short of free tracks

Cause
-----

A count of the nets with pins both below and above the stack row gave 1,205. About 190 of them should not have crossed at all. The placer had pulled the address, data and read data registers of the lower banks 2 and 4 up into the upper band, next to the sequencer, so that each of them crossed twice, and it had put most band registers of the upper banks, the weight feed and part of the halo feeder above the row too.

The tile band was 160 um high. At the placement density of 0.6 it holds about 260,000 um2 of cells, while the band registers, feeders, lower bank ports, stream buffers and the buffers on their nets need about 350,000 um2. The placer spread the rest over the stack row into the upper band, which was 343 um high and less than a third full. The crossing nets then gathered in the two 95 um gaps between the stacks, and the ends of the row (107 um and 78 um) carried little.

Fixes
-----

Each step below was judged by a global route of the placed database, with the layer adjustments given.

.. list-table::
   :header-rows: 1

   * - placement
     - crossing nets
     - overflow (tracks)
   * - start: tile band 160 um, no groups
     - 1,205
     - 943 (no adjustments)
   * - a group for the whole tile band and one in front of each bank's pins
     - 2,563
     - not routed
   * - pin groups alone
     - 1,526
     - not routed
   * - pin groups, tile band 230 um
     - 1,023
     - 0 (no adjustments), 7,121 (Metal2 0.5, others 0.15)
   * - outer stacks moved out by 45 um
     - 981
     - 4,631 (same adjustments)
   * - Metal2 at 0.1, and 0.4 more only in the bands away from the mouths
     - 981
     - 176
   * - soft blockages (20%) over the mouths of the gaps and strips
     - 995
     - 104, all horizontal
   * - stack offsets of -45, -30 and +45 um
     - 978
     - 17, all horizontal

A group for the whole tile band made things worse. The placer keeps every other cell out of a group's region, so all the glue logic and buffers of the band went above the row. Only the registers in front of each bank's pins are grouped now (30 um deep), and the groups are removed after global placement, so that legalization and the later repairs may put buffers next to the pins. The tile band was raised to 230 um, which takes the same area from the upper band and leaves the die as it was, because utilization sets the height.

The gaps hold no rows, so the Metal2 cut that pin access needs is only applied where the bands hold cells. The mouths of the gaps and of the side strips keep the low cut, and their soft blockages keep cells from taking the tracks there. The middle stack moved 30 um west, because the weight banks, banks 3 and 5 and the result stream draw on the eastern gap (528 crossing nets against 281 in the western one).

West strip
----------

The west strip stays 70 um wide, against about 40 um in the plan. At its north end it carries the 158 inputs on tile 0's west edge (``w_x_in``, ``w_act_in``, ``w_op_in``) and the 66 nets of the pixel stream, which need about 62 um at the adjustments above. A placement with the strip at 40 um and every other setting as above overflowed there:

.. list-table::
   :header-rows: 1

   * - west strip
     - die
     - aspect
     - overflow at global route
   * - 40 um
     - 2717.28 x 1787.94 um
     - 1.52:1
     - 1,031 tracks, 700 of them in the strip beside tile 0 and 236 at the pixel pins
   * - 70 um
     - 2747.04 x 1769.04 um
     - 1.55:1
     - 28 tracks

Result in the flow
------------------

In the routed run (run 07) the global route after the tree and repairs ends with no vertical overflow over the stack row. What is left is horizontal, on Metal3 and Metal5 in the tile band below the eastern gap, where the crossing nets fan out, and the detailed router closed it.

.. code-block:: text

   [INFO GRT-9010] 387 gcell edges exceed the adjusted capacity by 443 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

A pipeline register at a gap would not reduce the number of crossing nets, only move the point where they cross, so no RTL change is proposed. The crossing is set by the data widths: each upper bank takes a 64-bit result word up and sends a 64-bit read word down, the weight banks send 96 bits down, and the shared 64-bit ``load_data`` bus crosses once.

The placed setup slack on ideal clocks was +1.14 ns before and +1.12 ns after. The trial at 40 um ran on a copy of the flow that is not kept.
