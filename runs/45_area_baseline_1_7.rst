Release 1.6's cell area by class
================================

Release 1.6 meets every target of the specification but two: the tile's cells take 60.5% of its core against 58%, and the top's cells with the SRAMs 52.46% of its own area (the core less the tile row) against 52%. Before any change for release 1.7, ``make area-classes`` reads release 1.6's synthesis netlist and each layout stage's netlist of both levels and sorts every cell into a class (``scripts/area_classes.py``). Registers and logic count at the size that synthesis gave them, by the unit whose registers they feed, and what layout does to them counts apart: the scan flops' extra area over the synthesized flop, upsizing, and the logic that setup repair rebuilt. Added cells are sorted by their names and loads. Areas are the LEF sizes of the kit's cells, in um2.

The tile
--------

.. list-table:: Release 1.6's tile by class and stage (run 44's layout, 361,456 um2 of core)
   :header-rows: 1

   * - class
     - synthesis
     - scan swap
     - global placement
     - detailed placement
     - clock tree
     - global route and final
   * - registers, logic
     - 65,371, 110,700
     - the same
     - 65,371, 107,723
     - 65,371, 107,708
     - 65,371, 106,304
     - 65,371, 106,035
   * - scan flops over the synthesized flops
     - 0
     - 19,216
     - 19,216
     - 19,216
     - 19,216
     - 19,216
   * - clock gates, clock tree, reset tree
     - 1,974, 0, 0
     - the same
     - the same
     - the same
     - 1,974, 3,972, 2,348
     - 1,974, 3,972, 2,266
   * - port buffers, repair buffers, restructured logic
     - 0, 0, 0
     - 0, 0, 0
     - 0, 8,934, 0
     - 4,561, 9,484, 0
     - 4,133, 7,936, 1,154
     - 4,155, 10,505, 1,497
   * - hold cells, spares, antenna diodes, upsizing
     - 0, 0, 0, 0
     - 0, 0, 0, 118
     - 0, 0, 0, 316
     - 0, 1,452, 0, -69
     - 1,604, 1,452, 0, 307
     - 1,671, 1,452, 16, 644
   * - all cells, utilization
     - 178,053, 49.3%
     - 197,387, 54.6%
     - 203,541, 56.3%
     - 209,698, 58.0%
     - 215,770, 59.7%
     - 218,775, 60.5%

Four PE rows take 155,000 um2 of the tile's logic and registers. Each PE's multiplier and accumulator take about 15,000 um2 of logic, the register file 6,270 um2 of registers, the write-back 3,400 um2 of logic, and the ALU with the operand multiplexers about 6,900 um2. Synthesized alone with no clock, the ALU takes 4,873 um2 and the write-back 4,801 um2, of which the write-back's 41-bit arithmetic shift and the test of its upper 25 bits for saturation, and the ALU's 31-bit left shift with its own saturation test, are the largest parts. Layout adds 21,500 um2 to what synthesis gives beside the scan flops: 4,155 of port buffers, one on every port, 12,000 of repair buffers and rebuilt logic, 6,238 of clock and reset trees, 1,671 of hold cells and 1,452 of spares. At 58% of the core the tile may hold 209,645 um2, 9,130 um2 less than release 1.6's.

Layout's additions are already close to what the library's rules ask. The library limits every net to 8 loads, so the scan enable and every wide select need trees of buffers (about 365 of them in the tile), and every input port drives a wire of 100 to 400 um to its load. Three layouts of release 1.6's sources judged at global route showed how little the flow itself can give: without the buffers that global placement keeps from its own electrical repair (7,679 um2) the repair after placement put back as many (218,472 um2 at global route against 218,775 um2), a synthesis derate of 1.10 in place of 1.20 took 3,600 um2 off synthesis but setup repair put 6,000 um2 back (221,027 um2), and the repair on the global routes without its 0.3 ns of margin saved 1,600 um2.

The top
-------

.. list-table:: Release 1.6's top by class and stage (run 44's layout, SRAMs 745,444 um2, own area 2,664,713 um2)
   :header-rows: 1

   * - class
     - synthesis
     - global placement
     - detailed placement
     - clock tree
     - global route and final
   * - registers, logic
     - 317,888, 86,380
     - 317,888, 80,634
     - 317,888, 78,317
     - 317,888, 52,021
     - 317,888, 51,368
   * - scan flops over the synthesized flops
     - 0
     - 94,189
     - 94,189
     - 94,189
     - 94,189
   * - clock gates, clock tree, its balance, reset trees
     - 10,765, 0, 0, 0
     - the same
     - the same
     - 10,765, 28,161, 425, 7,183
     - 10,765, 28,161, 7,537, 7,659
   * - port buffers, repair buffers, restructured logic
     - 0, 0, 0
     - 0, 133,718, 0
     - 1,784, 148,964, 2,858
     - 815, 51,083, 29,773
     - 2,313, 56,281, 32,910
   * - hold cells, tie cells, spares, antenna diodes, upsizing
     - 0, 247, 0, 0, 0
     - 0, 247, 0, 0, 2,332
     - 7, 5,973, 2,540, 0, 4,146
     - 21,464, 5,973, 2,540, 0, 1,092
     - 25,917, 5,973, 2,540, 7,191, 1,793
   * - all cells, utilization with the SRAMs
     - 415,280, 43.6%
     - 639,772, 52.0%
     - 667,431, 53.0%
     - 623,372, 51.4%
     - 652,484, 52.5%

The top's registers (6,489 flops) and their scan flops take 412,077 um2, 63% of its cells. Global placement keeps 133,718 um2 of buffers from its electrical repair, most of which the repair after the clock tree takes out again while it rebuilds 30,000 um2 of logic for the clock gates' enables, which the tree clocks up to 1 ns before their registers. The global route stage adds 29,107 um2: 7,112 of clock balance, 4,453 of hold cells, 7,191 of antenna diodes at the tiles' inputs and 5,198 of repair buffers towards a setup margin of 0.9 ns. 1,002 hold cells (16,328 um2) sit in front of the SRAMs' data inputs, which hold for 0.3 to 0.4 ns at the fast corner, and 761 (6,603 um2) in front of registers. 865 tie cells, the spares' included, hold 2,625 loads, three each on average, because groups of at most 8 loads were split in halves until they spanned 40 um. At 52% of its own area the top may hold 640,207 um2 of cells beside the SRAMs, 12,277 um2 less than release 1.6's.

Area budget
-----------

The specification's area budget by class at each level, derived from these figures, stands in the plan, section Area budget.
