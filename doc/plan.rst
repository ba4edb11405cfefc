Kinghorn-VPA specification
==========================

Kinghorn-VPA is the pixel-parallel vision and CNN array of a micro-robot navigation SoC, hardened on IHP SG13G2 at 133 MHz. It has 24 processing elements (PEs) in four rows and six columns. Each column is one tile, ``vpa_tile``, a hard partition placed six times. The top, ``vpa_top``, holds the six tiles, six column banks and two weight banks (single-port SRAMs of 256 words of 64 bits) and the control logic. The ports, operation word, registers and ordering rules are in the Kinghorn-VPA interface document. This document describes how the design produces them.

Array
-----

``PE_ROWS`` is 4 (see Size below). PE row 0 is at the north. A block is 4 x 6 pixels, one pixel per PE, and a bank word holds one column of a block.

.. list-table:: PE registers
   :header-rows: 1

   * - register
     - bits
     - function
   * - X
     - 16
     - operand register, loaded from a neighbour, the bank lane, the register file or the ALU
   * - XE
     - 16
     - X as it stood one cycle earlier; this is what the east neighbour reads
   * - A
     - 16
     - activation register of the west-to-east CNN chain
   * - RF0 to RF7
     - 8 x 16
     - register file with two read ports (``ra``, ``rb``) and one write port
   * - P
     - 32
     - registered product
   * - ACC
     - 40
     - accumulator, wraps
   * - CS
     - 40
     - CNN sum, which only CNN steps load and add to, so that KEEP starts from the last CNN operation's sums whatever kernels ran since
   * - R
     - 16
     - write-back result, sent north as one lane of ``n_wdata``

The tile adds the op register (the micro-operation it executes), the north input registers (``n_rdata``, ``n_halo_n``, ``n_halo_s`` and ``n_weight``, loaded in the cycle before use), the weight register that goes with each MAC, the delayed MAC and write-back controls, and the ``n_wvalid`` register. Every register of the compute domain, the register file included, is cleared by reset.

From release 1.3 each PE row reads its own copies of the controls, so that no control net spans the tile's height. The copies are loaded on the same gated clocks as the registers that they stand for, are cleared by the same reset, and are kept through synthesis.

.. list-table:: Control copies of each PE row
   :header-rows: 1

   * - copy
     - bits
     - stands for
   * - ``g_execute[ROW].xsel``, ``.alu``, ``.alu_shift``
     - 3, 3, 4
     - the op register's X select, ALU function and shift bits 3:0, loaded from the incoming op
   * - ``g_execute[ROW].read_a``
     - 7
     - bit N set when the op register's ``ra`` is N, for N of 1 to 7, loaded from the incoming op; read port A reads entry 0 when no bit is set
   * - ``g_product[ROW].msrc``, ``.rb``
     - 2, 3
     - ``product_msrc`` and ``product_rb``, for rows 1 to 3; row 0 reads those registers
   * - ``g_product[ROW].add_acc``, ``.add_sum``, ``.cnn``
     - 1, 1, 1
     - ``acc_add_acc``, ``acc_add_sum`` and ``acc_cnn``, for rows 1 to 3; row 0 reads those registers

Micro-operations
----------------

The sequencer issues one micro-operation per cycle on the op bus into tile 0 (``w_op_in``). Each tile loads the bus into its op register, executes the micro-operation in the next cycle, and drives its op register on ``e_op_out``. If tile 0 sees micro-operation k on ``w_op_in`` in cycle t, tile c executes it in cycle ``E = t + 1 + c``.

.. list-table:: Micro-operation fields (30 bits, ``uop_t`` in the package)
   :header-rows: 1

   * - bits
     - field
     - values
   * - 0
     - ``valid``
     - 0 is an idle micro-operation, which changes no register
   * - 3:1
     - ``xsel``
     - X source: 0 hold, 1 bank lane, 2 north, 3 south, 4 west, 5 east, 6 ALU, 7 RF[``ra``]
   * - 4
     - ``asel``
     - 1 loads A from ``w_act_in`` (the west neighbour's A)
   * - 6:5
     - ``mac``
     - 0 none, 1 start (ACC <= P), 2 accumulate (ACC <= ACC + P). A CNN step (``msrc`` 1) loads CS as well and adds to CS (CS and ACC <= CS + P)
   * - 8:7
     - ``msrc``
     - multiplier operands: 0 X x W, 1 A x W, 2 X x RF[``rb``], 3 X alone (P is X sign-extended)
   * - 11:9
     - ``alu``
     - 0 add, 1 sub, 2 absdiff, 3 min, 4 max, 5 shl, 6 asr, 7 pass
   * - 14:12
     - ``ra``
     - register file read address A
   * - 17:15
     - ``rb``
     - register file read address B
   * - 18
     - ``rf_we``
     - register file write enable
   * - 21:19
     - ``rf_wa``
     - register file write address
   * - 22
     - ``rf_wsrc``
     - write data: 0 X, 1 ALU result
   * - 23
     - ``wb``
     - write back ACC into R and send it north
   * - 29:24
     - ``shift``
     - write-back count, and the ALU's shift count (its low four bits)

Execution of micro-operation k in tile c, with ``E`` as above:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - ``E - 1``
     - the north input registers load ``n_rdata``, ``n_halo_n``, ``n_halo_s`` and ``n_weight``; the op register loads k
   * - ``E``
     - X, A and the register file are written from the values at the start of the cycle; the weight register loads the north weight input
   * - ``E + 1``
     - P is written from X, A and RF[``rb``] as they stand after k, and the weight register
   * - ``E + 2``
     - ACC is written, and CS too for a CNN step
   * - ``E + 3``
     - R is written with the write-back of ACC when ``wb`` is set, and ``n_wvalid`` is set for one cycle
   * - ``E + 4``
     - ``n_wvalid`` is 1 and ``n_wdata`` carries R (lane r is row r)

Each register of the tile loads at the rising edge of ``clk`` that ends its cycle in this table, and only when the micro-operation asks for it. X loads when ``xsel`` is not hold, A when ``asel`` is 1, and register-file entry ``rf_wa`` when ``rf_we`` is 1. The weight register, P and ACC load only for a micro-operation whose ``mac`` is not 0, CS only for such a micro-operation with ``msrc`` 1, and R only for one with ``wb`` set. XE loads in the cycle after X loads. The op register's fields and the north input registers load only for a valid micro-operation, so an idle micro-operation loads no register of the tile apart from the valid bits. The valid bits that carry each micro-operation down the pipeline load only in a cycle in which one of them is 1 or ``w_op_in`` carries a valid micro-operation. In functional mode a register holds its value with its clock stopped in every other cycle, even where a load would store the same value. From release 1.5 the op register's fields that a kernel seldom changes between its steps (``msrc``, ``alu``, ``ra``, ``rb``, ``rf_we``, ``rf_wa``, ``rf_wsrc`` and ``shift``), and the row copies of ``alu``, ``shift`` and the decoded ``ra``, load only for a valid micro-operation whose fields differ from those held, on a gated clock of their own. They hold the value that a load would have stored, so the held fields change no register's value in any cycle.

The ALU takes ``a`` = RF[``ra``] and ``b`` = X. Add, sub (``a - b``) and absdiff are computed on 17 bits and saturated. Min and max are signed. Shl gives ``sat16(a << shift[3:0])`` and asr ``a >>> shift[3:0]``. Pass gives ``a``.

In X selection, north is the X of the PE one row up (for row 0, the north halo input register), south the X of the PE one row down (for row 3, the south halo input register), west is lane r of ``w_x_in`` (the west neighbour's XE) and east is lane r of ``e_x_in`` (the east neighbour's X). ``w_x_out`` carries X and ``e_x_out`` carries XE. ``e_act_out`` carries A.

Wavefront
~~~~~~~~~

Tile c runs one cycle behind tile c-1, so the three directions of exchange behave differently. A north or south neighbour is in the same tile and the same cycle. A PE reading its west neighbour's XE sees that neighbour's X as it stood before the same micro-operation, because the west tile has already executed it. A PE reading its east neighbour's X sees the east tile's X after the micro-operation issued two cycles earlier. A read from the east is therefore correct only when the previous micro-operation wrote no X, and the sequencer places an idle micro-operation (or one that writes no X) before each one. An idle micro-operation inserted anywhere changes no result, because every tile sees it in the same order. The activation chain needs no copy: A of column c-1 already holds the value of micro-operation k when column c executes it.

Kernel programs
---------------

Each kernel operation runs its program once per block, for ``count`` blocks. Steps are listed as micro-operations m0, m1 and so on. Fields not listed are 0, and ``valid`` is 1 except in idle steps.

CONV3X3 walks the window through its nine offsets. After step m0, X of PE (r, c) holds ``I(r, c)``, and each later step moves the whole plane by one pixel, so that X holds ``I(r + dy, c + dx)`` at the offset shown. Each step multiplies X by the coefficient of its offset.

.. list-table:: CONV3X3 (10 cycles)
   :header-rows: 1

   * - step
     - offset (dy, dx)
     - xsel
     - mac
     - coefficient tap
   * - m0
     - (0, 0)
     - bank
     - start
     - 4
   * - m1
     - (-1, 0)
     - north
     - accumulate
     - 1
   * - m2
     - idle
     -
     -
     -
   * - m3
     - (-1, +1)
     - east
     - accumulate
     - 2
   * - m4
     - (0, +1)
     - south
     - accumulate
     - 5
   * - m5
     - (+1, +1)
     - south
     - accumulate
     - 8
   * - m6
     - (+1, 0)
     - west
     - accumulate
     - 7
   * - m7
     - (+1, -1)
     - west
     - accumulate
     - 6
   * - m8
     - (0, -1)
     - north
     - accumulate
     - 3
   * - m9
     - (-1, -1)
     - north
     - accumulate, ``wb``
     - 0

The coefficient of tap j is lane 0 of weight bank 0 at address ``base + j`` of region ``aux``, and ``msrc`` is 0 (X x W). ``shift`` carries the operation's count.

WINDOW takes the same walk with ``msrc``, ``mac`` and the coefficients left out, and keeps the running minimum or maximum in the register-file entry that the operation's ``aux`` field names (RFa below). The ALU function is min for ``func`` 3 and max otherwise.

.. list-table:: WINDOW (11 cycles)
   :header-rows: 1

   * - step
     - xsel
     - register file and result
   * - m0
     - bank
     -
   * - m1
     - north
     - RFa <= X
   * - m2
     - hold
     - RFa <= ALU(RFa, X)
   * - m3
     - east
     -
   * - m4 to m9
     - south, south, west, west, north, north
     - RFa <= ALU(RFa, X)
   * - m10
     - ALU (``ra`` = a)
     - mac start, ``msrc`` 3, ``wb``, ``shift`` 0

EWISE loads the first source into RF0 and the second into X. For add, sub, absdiff, min and max: m0 X <= bank (``src``), m1 X <= bank (``aux``) and RF0 <= X, m2 X <= ALU(RF0, X) with mac start, ``msrc`` 3, ``wb`` and ``shift`` 0. For mul, m2 is mac start with ``msrc`` 2, ``rb`` 0, ``wb`` and the operation's shift. For shl and asr, m1 only writes RF0 <= X, m2 is X <= ALU(RF0) with the operation's shift, and m3 is mac start, ``msrc`` 3, ``wb``, ``shift`` 0.

CNN runs K steps per block, one per tap k. Each step loads A from the activation chain (``asel`` 1) and multiplies A by the column's weight (``msrc`` 1). Step 0 starts the sum (or accumulates when KEEP is set), the other steps accumulate, and step K-1 carries ``wb`` unless NOWB is set. A CNN step is the only micro-operation with ``msrc`` 1. In the accumulate stage such a step adds its product to CS rather than ACC and loads both, and every other MAC adds to ACC and leaves CS alone. CS is therefore the last CNN operation's sum whatever kernels, loads and drains ran since, and reset clears it.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - op input
     - two-entry skid buffer on the op stream; captures the three named descriptors with each accepted operation
   * - sequencer
     - starts operations in order under the ordering rule, expands kernels into micro-operations, reserves bank cycles, and runs the LOAD and DRAIN engines
   * - bank ports (8)
     - address, data and enable registers beside each SRAM, its read data register, and the choice between a reserved kernel access and a stream access
   * - tile band
     - the band register of each column bank's read data, and the band register that takes each tile's result word
   * - halo feeders
     - north and south halo inputs of each tile, the west input of tile 0 and the east input of tile 5
   * - activation feed
     - the activation word into tile 0's ``w_act_in``
   * - weight feed
     - reads the weight banks and delays each column's weight by its column
   * - pixel input, result output
     - buffers between the streams and the bank ports
   * - APB bridge, configuration registers
     - request and acknowledge crossing, registers in the compute domain
   * - reset block
     - synchronizes ``rst_n`` and orders its assertion

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only through their wrapper modules (``vpa_sram``, ``vpa_clock_gate``, ``vpa_sync``, ``vpa_reset_sync``).

Bank cycles
~~~~~~~~~~~

A bank access is said to happen in SRAM cycle s when its address is on the SRAM pins during cycle s. The SRAM samples at the end of s, the read data register beside the SRAM loads DOUT at the end of ``s + 1``, and the band register loads it at the end of ``s + 2`` and holds it during ``s + 3``. The tile's north input register loads it at the end of ``s + 3`` and X loads it at the end of ``s + 4``. The path from the address register (loaded at the end of ``s - 1``) to X is therefore five cycles.

With micro-operation k on ``w_op_in`` in cycle t, its accesses are placed in these SRAM cycles:

.. list-table::
   :header-rows: 1

   * - access
     - bank
     - SRAM cycle
   * - X load from the bank (m0 of CONV3X3 and WINDOW, m0 and m1 of EWISE)
     - column bank c, address ``base + b``
     - ``t + c - 3``
   * - strip above (with m0 of CONV3X3 and WINDOW, when present)
     - column bank c, address ``north + b``
     - ``t + c - 7``
   * - strip below (with m0, when present)
     - column bank c, address ``south + b``
     - ``t + c - 6``
   * - next block's column 0 (with m0, when b + 1 < count)
     - column bank 0, addresses ``base + b + 1``, ``north + b + 1``, ``south + b + 1``
     - ``t``, ``t + 1``, ``t + 2``
   * - coefficient or weight (each micro-operation with ``msrc`` 0 or 1)
     - weight bank 0, and weight bank 1 for CNN
     - ``t - 4``
   * - activation word (each CNN step)
     - column bank ``abank``
     - ``t - 3``
   * - result write (each micro-operation with ``wb``)
     - column bank c, address ``dst`` base ``+ b``
     - ``t + c + 7``

The result word of tile c is on ``n_wdata`` in cycle ``t + c + 5``. The band register takes it at the end of that cycle and the SRAM input registers at the end of the next, so the SRAM writes it in cycle ``t + c + 7``.

Reservation
~~~~~~~~~~~

The sequencer decides each micro-operation ten cycles before it appears on ``w_op_in``, so its earliest access (the strip above for column 0, at ``t - 7``) is three cycles after the decision. It keeps a reservation table of the coming SRAM cycles of every bank. A micro-operation is issued only when every SRAM cycle it needs is free, and then it reserves them. Otherwise the sequencer issues an idle micro-operation and tries again in the next cycle. Because the reservations span operations, a new kernel's reads never meet the previous kernel's last writes, and a kernel's own writes never meet its own reads. The result of a wavefront that cannot stall is thus never lost, because ``n_wvalid`` has no ready.

In steady state a CONV3X3 block uses SRAM cycles ``c + 3``, ``c + 4``, ``c + 6`` and ``c + 7`` of every ten on column bank c, and cycles 0, 1, 2, 3, 4, 6 and 7 on column bank 0. Consecutive blocks therefore need no idle cycle. CNN needs one activation read per step on one bank, and its result writes take about one idle cycle per block.

The LOAD and DRAIN engines use only SRAM cycles that are not reserved. They claim an SRAM cycle two cycles ahead, when the kernel's reservations for it are final, so a stream access never meets a kernel access.

Halo feeders
~~~~~~~~~~~~

The feeders keep the extended column of each block column in registers ``EXT[j]``, rows -1 to 4, for j = -1 to 6. For j = 0 to 5, rows 0 to 3 load from column bank j's band register in the cycle after it carries the block's own word (the end of cycle ``t0 + j``, where ``t0`` is the cycle of m0 on ``w_op_in``), and rows -1 and 4 load at the same edge from holding registers that took lane 3 of the strip above and lane 0 of the strip below as they passed. When ``EXT[5]`` loads, ``EXT[-1]`` takes its previous contents (zero for block 0). ``EXT[6]`` loads at the end of ``t0 + 6`` from the three words of the next block's column 0 (zero for the last block). An absent strip loads zero.

Each step code of the walk selects the feeder outputs for the cycle in which the tile's input registers load them:

.. list-table::
   :header-rows: 1

   * - step
     - feeder
     - value (for column c, row r)
   * - m1 (north)
     - ``n_halo_n`` of tile c
     - ``EXT[c]`` row -1
   * - m8 (west)
     - ``n_halo_n`` of tile c
     - ``EXT[c-1]`` row 0
   * - m9 (north-west)
     - ``n_halo_n`` of tile c
     - ``EXT[c-1]`` row -1
   * - m4 (east)
     - ``n_halo_s`` of tile c
     - ``EXT[c+1]`` row 3
   * - m5 (south-east)
     - ``n_halo_s`` of tile c
     - ``EXT[c+1]`` row 4
   * - m6 (south)
     - ``w_x_in`` of tile 0
     - ``EXT[0]`` row r+1
   * - m7 (south-west)
     - ``w_x_in`` of tile 0
     - ``EXT[-1]`` row r+1
   * - m3 (north-east)
     - ``e_x_in`` of tile 5
     - ``EXT[6]`` row r-1

The halo inputs of tile c carry the value during cycle ``t + c`` for micro-operation k on ``w_op_in`` in cycle t. The west input of tile 0 is a register that holds its value during cycle ``t + 1``, and the east input of tile 5 a register that holds it during ``t + 6``. These feeds stand in for the PEs beyond the block's edge, which would hold those pixels at that point of the walk. Some of them are interior pixels of the neighbouring column, because the walk has moved the plane past the edge.

Weight and activation feeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weight feed holds, for column c, a chain of c + 1 registers that delivers the column's weight on ``n_weight`` during cycle ``t + c``. For CONV3X3 every column takes lane 0 of weight bank 0. For CNN column c takes lane c of weight bank 0 (c < 4) or lane c - 4 of weight bank 1. The activation feed drives ``w_act_in`` of tile 0 from a register that holds the activation word during cycle ``t + 1``.

Streams
~~~~~~~

The LOAD engine takes words from the pixel input and writes each to its bank in the next free SRAM cycle of that bank. ``pix_ready`` is 1 only while a LOAD is running and has room for the word, so a LOAD accepts exactly its words. The DRAIN engine reads its words in order in free SRAM cycles of their banks, and issues a read only when the result output has room for the word, so ``res_ready`` at 0 stalls it without losing data. A read holds its place in the result output from the cycle of its claim to the cycle in which its word leaves, seven cycles in all (claim, request register, SRAM cycle, read data register, band register, tag delay, output entry). The result output therefore holds seven words, so a DRAIN with ``res_ready`` at 1 claims a read in every cycle and sends one word per cycle.

Ordering
~~~~~~~~

The sequencer keeps the address ranges of each running operation: what it reads and what it writes, in the column space and in the weight space. A kernel keeps its write range until its last bank write has happened, about 15 cycles after its last micro-operation. The operation at the head of the queue starts when its engine is free and none of its ranges meets a range of a running operation in the way that the Ordering section of the interface forbids. Operations start in acceptance order. A new kernel can start while the previous kernel's writes are still pending, so back-to-back kernels follow each other without an idle cycle.

Resets
------

The reset block samples ``rst_n`` through a two-stage synchronizer on ``clk``. Its output drives a third register, the reset of the SRAM pin registers, which is applied synchronously. A fourth register, one cycle later, drives the reset of the rest of the compute domain and of the tiles. Both are released in the same order. From release 1.6 the fourth register is copied by region: one copy for the control units (sequencer, op and pixel inputs, kernel unit, reservation, load and drain engines, activation feed and configuration registers), one each for the kernel pipe, the halo feeder, the weight feed and the result output, one for each of the eight banks and one for each tile. Every copy loads from the third register, so all copies hold the same value from the first clock edge on and release in the same cycle, and an assertion in the reset block checks that they agree. The bridge samples the control units' copy. The SRAM enables are thus cleared one cycle before the logic that feeds them, so an asynchronous assertion of ``rst_n`` can never leave a partly cleared address or data word in front of an enabled SRAM. In shift mode ``test_mode`` holds both resets inactive.

``presetn`` resets the APB bridge through a reset synchronizer on ``pclk``. The bridge forwards each access by a request that is held until the acknowledge returns, through two-stage synchronizers in both directions, with the address, write data and read data held stable while they cross. The request's address, direction and write data registers have no reset, since the compute domain samples them without a synchronizer in the cycle in which it performs the access, and that cycle can come up to two ``clk`` edges after ``presetn`` has cleared the request. A reset of those registers would change them at an arbitrary point of that cycle. They load only when the bridge starts an access, so their value after power-up is unknown but never read, because the compute domain reads them only while the request is high. The request bit itself keeps its reset, which ends the handshake. The compute domain's reset state reaches the bridge through another synchronizer, and the bridge then ends any access at once with ``apb_slverr``. After an access it lowers the request and waits for the acknowledge to fall before it takes the next one. The minimum reset lengths of the interface cover both synchronizers and the handshake's return to idle.

Throughput
----------

A CONV3X3 of 64 blocks on resident data issues 640 micro-operations at one per cycle. Counting from its start, the first micro-operation appears on the op bus after the ten cycles of look-ahead, and the last result word is written ``7 + 5`` cycles after the last micro-operation leaves for tile 0 (tile 5 is five cycles behind). The total is about 10 + 640 + 12 = 662 cycles against the limit of 700. Two back-to-back convolutions overlap their look-ahead with the previous one's walk, so each still takes about 662 cycles from its own start.

The peak rate is 24 MACs per cycle, reached by CNN. A CONV3X3 does 9 MACs per PE in 10 cycles, 21.6 MACs per cycle.

Memory plan
~~~~~~~~~~~

A column bank holds 256 words, which is four strips of 64 blocks. For a 3x3 kernel on a 64-block strip the strips above and below, the strip itself and the destination fill all four. Shorter strips leave room: at 32 blocks a bank holds eight strip regions, so the next strip can be loaded and the last results drained while a kernel runs. A kernel may also write in place over its own source strip when no later block reads it, as with EWISE. The table gives the regions of the named kernels at a strip of up to 32 blocks.

.. list-table::
   :header-rows: 1

   * - kernel
     - operations per strip
     - regions
   * - Harris corners
     - CONV3X3 for Ix and Iy, EWISE mul for Ixx, Iyy and Ixy, CONV3X3 box sums of each, EWISE for the response, WINDOW max for suppression
     - image strip with its neighbours, and up to four intermediate planes, each with its strips above and below for the window operations
   * - optical flow
     - CONV3X3 gradients of the current frame, EWISE sub for the temporal difference, EWISE mul and CONV3X3 box sums
     - two frames, gradients and products
   * - stereo matching
     - per disparity, EWISE absdiff of the left strip and the shifted right strip (loaded at its offset), CONV3X3 box sum, EWISE min against the best so far
     - left, shifted right, difference and best cost
   * - CNN layer
     - CNN per block row, with LOAD of the next weights between passes of large layers
     - activation words, 256 weight taps, destination

The sustained rate of a workload is measured by the testbench's workload run, which streams a strip in, runs a CONV3X3 and drains the result, and reports the cycles taken.

Size
----

``PE_ROWS`` is chosen after the first synthesis, at the value whose total of six tiles plus the top's own logic comes nearest 98,000 cells. The choice and the counts are recorded in the run records.

At four rows the design as built has the counts below, without fill cells and SRAMs. The placed count is that of the detailed placement before the clock tree, and the routed count that of the final layout, antenna diodes apart.

.. list-table:: Cells as built
   :header-rows: 1

   * - level
     - synthesis
     - placed
     - routed
     - antenna diodes
   * - ``vpa_tile``
     - 12,104
     - 13,948
     - 14,626
     - 4
   * - ``vpa_top`` own logic
     - 15,193
     - 31,259
     - 31,622
     - 1,320
   * - six tiles and the top
     - 87,817
     - 114,947
     - 119,378
     - 1,344

Synthesis comes to 10% under the planned 98,000, because a tile maps to 12,104 cells against the trial estimate of 14,000, while the top's own logic, at 15,193, is slightly over its estimate. Placement then doubles the top's count. Its nets cross a die 2.7 mm wide, and repair adds about 11,000 single- and double-strength buffers to them. Tie cells for constant inputs, such as the SRAMs' test pins, add 1,650, and the clock tree, its balancing buffers and hold repair about 4,500 more. In the tile, whose nets are short, placement and routing add 21%. The routed total is therefore 22% over the plan.

Release 1.3 builds the tile again with the control copies, a synthesis derate of 20% and 108 spare cells: 12,653 cells at synthesis, 14,167 placed and 14,843 routed with 5 antenna diodes, which brings the routed total of six tiles and the top, with release 1.1's ECO, to 121,083, antenna diodes apart. Its outline is release 1.2's.

Release 1.5 lays both levels out again from its sources. Counted from the final layouts, with fill cells, antenna diodes, tiles and SRAMs apart, the tile has 12,655 cells at synthesis and 15,069 routed, with no antenna diode, and the top's own logic 15,881 at synthesis and 32,758 routed, with 1,321 antenna diodes, so six tiles and the top come to 123,172. Release 1.4's layouts give 14,859 a tile and 32,025 at the top by the same count, 121,179 in all. By the same count release 1.6 has 13,028 cells in the tile at synthesis and 15,395 routed, and 15,927 and 29,077 at the top, 121,447 in all (run 44), and release 1.7 12,249 and 14,788 in the tile and 15,945 and 28,431 at the top, with 1 and 1,320 antenna diodes, 117,159 in all (run 46). Release 1.7's ALU and write-back test a saturating shift on a prefix of the bits that differ from the sign, in place of wide shifts, and its ALU adds and subtracts on one adder, which takes 779 cells off each tile's synthesis.

Release 1.1 changes the top by an ECO on the routed release 1.0 layout, so the counts above stay those of release 1.0. The tiles do not change. The functional patch of the REVISION register replaces the read data cones of 17 registers and removes 182 cells of the old cones (1,733 um2). The ECO adds the cells below to the top's own logic.

.. list-table:: Cells that release 1.1 adds to the top
   :header-rows: 1

   * - cells
     - count
     - area
   * - new cones of the 17 registers, without the revision tie cells
     - 231
     - 2,212 um2
   * - revision tie cells, two for each of 16 bits
     - 32
     - 232 um2
   * - buffers beside the input pins
     - 98
     - 1,423 um2
   * - buffers on register outputs that the new cones load
     - 35
     - 263 um2
   * - spare gates and flip-flops, in seven groups of 21
     - 147
     - 2,235 um2
   * - spare tie cells, one for every eight spare inputs
     - 42
     - 305 um2
   * - all
     - 585
     - 6,670 um2

Area budget
-----------

The specification's utilization counts every standard cell, fill and decap cells apart, and at the top the SRAMs, over the core, and at the top over the core less the tile row. It allows the tile 209,645 um2 of cells in its 361,456 um2 core, and the top 640,207 um2 of its own cells beside the SRAMs' 745,444 um2 in its own area of 2,664,713 um2. The budget below shares that out by class. The registers with their scan flops, the clock gates and the spare cells are set by the function, full scan and the spare pools. The other classes are what synthesis and layout add, at sizes that release 1.6's layouts showed to be needed (run 45). Logic counts at its synthesized size with what repair rebuilt or upsized.

.. list-table:: Area budget by class, um2 (release 1.7 from run 46, release 1.8 from run 47, before the top's sizing stage)
   :header-rows: 1

   * - class
     - tile: budget
     - release 1.7
     - release 1.8
     - top: budget
     - release 1.7
     - release 1.8
   * - registers and their scan flops
     - 84,600
     - 84,587
     - 95,320
     - 412,100
     - 412,077
     - 412,077
   * - logic, rebuilt and upsized
     - 99,400
     - 101,654
     - 103,698
     - 84,000
     - 87,097
     - 85,502
   * - clock gates
     - 1,974
     - 1,974
     - 2,097
     - 10,765
     - 10,765
     - 10,765
   * - clock tree with its balance
     - 4,000
     - 3,861
     - 3,781
     - 32,000
     - 33,884
     - 33,857
   * - reset trees
     - 2,000
     - 1,885
     - 2,094
     - 7,000
     - 7,122
     - 7,307
   * - port buffers
     - 4,200
     - 4,280
     - 4,111
     - 2,300
     - 1,996
     - 2,635
   * - repair buffers
     - 10,000
     - 10,886
     - 10,453
     - 50,000
     - 48,230
     - 45,251
   * - hold cells
     - 2,000
     - 2,498
     - 1,818
     - 27,000
     - 29,558
     - 41,062
   * - tie cells
     - 0
     - 0
     - 0
     - 4,500
     - 4,768
     - 4,696
   * - spares and antenna diodes
     - 1,470
     - 1,462
     - 1,452
     - 9,730
     - 9,725
     - 9,725
   * - all
     - 209,644
     - 213,089
     - 224,824
     - 639,395
     - 645,222
     - 652,876
   * - utilization
     - 58.0%
     - 58.95%
     - 62.20%
     - 52.0%
     - 52.19%
     - 52.48%

Release 1.8's CNN sum registers are set by the function, as the interface's rule for KEEP needs them, and take 10,733 um2 more of the tile with their scan flops, 8,303 um2 of registers and 2,430 um2 of scan multiplexing. The tile's budget of 58% cannot hold them in its outline: with every other class at its budget the tile would take 61.0%, and it takes 62.20%. Its other classes lie within 2,100 um2 of release 1.7's. The top's hold cells come to 14,100 um2 over their budget, on paths between registers of one unit after the balance on the global routes, and its sizing stage after routing adds 98 um2 (run 47).

Revisions and spare cells
-------------------------

The REVISION register (Kinghorn-VPA interface, section Registers) reads a 16-bit value that is set in metal. Each bit comes from a ``vpa_revision_bit``, which holds a high and a low tie cell, both kept through synthesis and placement, and connects the bit to the one that gives its value. A later revision moves a bit's wire from one cell of its pair to the other, which changes only Metal1 to Metal5 and their vias. The pairs are placed beside the configuration registers. Release 1.2 reads 0x0102 and is made that way: the equivalence checker compares the synthesis netlists of both releases with the tie cells taken as inputs, each point that it finds changed must be a read data register whose cone holds a revision bit, and the revision stage moves those bits' loads in the routed database and routes the touched nets again. Release 1.3 reads 0x0103, made the same way on the routed release 1.2 top by moving bit 0's load back to its high tie cell. A top that is laid out again does not hold the pairs through its electrical repair at placement, which serves a bit's load from a neighbouring tie cell of the same value, often another bit's, and removes the bit's own. Release 1.7's routed top keeps both cells for 5 of the 16 bits, and two bits share a cell, so release 1.8, which changes bits 0 to 3, lays the top out again. Holding the pairs through that repair would need them marked as not to be touched before it.

The top carries a pool of spare cells for later metal-only changes. The pool holds 147 gates and flip-flops, about 1% of the top's own 15,391 cells at synthesis, which is enough for a fix of a few gates and registers in any unit without taking spares from another. The spares are grouped beside the units of the data flow, so that a fix in a unit finds spares near it rather than across the die. Every group has the same mix.

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - placed beside
   * - ``config``
     - configuration registers and APB bridge
   * - ``sequencer``
     - sequencer, kernel unit, reservation and kernel pipeline
   * - ``engines``
     - load and drain engines
   * - ``halo``
     - halo feeder
   * - ``op_stream``
     - op stream input
   * - ``pixel_stream``
     - pixel stream input
   * - ``result_stream``
     - result stream output

.. list-table:: Spare cells of each group
   :header-rows: 1

   * - cell
     - count
     - name
   * - ``sg13g2_inv_1``
     - 4
     - ``spare_GROUP_inv_N``
   * - ``sg13g2_nand2_1``
     - 4
     - ``spare_GROUP_nand2_N``
   * - ``sg13g2_nor2_1``
     - 4
     - ``spare_GROUP_nor2_N``
   * - ``sg13g2_mux2_1``
     - 3
     - ``spare_GROUP_mux2_N``
   * - ``sg13g2_buf_2``
     - 3
     - ``spare_GROUP_buf_N``
   * - ``sg13g2_dfrbp_1``
     - 3
     - ``spare_GROUP_flop_N``
   * - ``sg13g2_tielo``
     - 6
     - ``spare_GROUP_tie_N``

Every spare input, a flip-flop's clock and reset included, is tied low, so that a spare gate holds a constant output and a spare flip-flop stays in reset with its clock still. The spares are on no scan chain and on no clock tree, and their outputs are left open. A fix takes a spare's inputs off its tie net and wires its output into the logic.

Release 1.4 is the first change through the top's spares. The equivalence checker compares the synthesis netlists of releases 1.3 and 1.4 with the revision tie cells taken as inputs, and each changed point becomes one of three edits on the routed release 1.3 top. A read data register whose cone holds a revision bit that changes has that bit's loads moved to the other cell of its pair (REVISION bits 0 to 2). A register whose reset pin the new netlist ties high has that pin moved to a constant one, which a spare gate of its unit's group gives with its inputs left on their tie net (an inverter, a NAND2 or a NOR2). Each such gate drives at most eight reset pins, as a tie cell does, taken in order of position. Any other point must be listed as answered by the release's own patch, a short script that wires spares by the names of the registers that they read. Release 1.4's patch makes KBUSY from two multiplexers of the ``sequencer`` group: the first gives both contexts' valid bits ANDed (its select is context 0, its inputs a tie and context 1), and the second selects that in the cycle in which a kernel ends and the existing OR of both bits otherwise. The two loads of the OR, the STATUS read multiplexer and the IDLE gate, move to its output. No cell is added, removed or moved, and only the touched nets are routed again.

.. list-table:: Spares used in release 1.4
   :header-rows: 1

   * - spare
     - group
     - drives
     - loads
   * - ``spare_config_inv_0``
     - ``config``
     - ``spare_config_high_0``
     - ``RESET_B`` of ``write``, ``addr[1:0]``, ``wdata[0]``, ``wdata[5:3]``, ``wdata[7]``
   * - ``spare_config_nand2_0``
     - ``config``
     - ``spare_config_high_1``
     - ``RESET_B`` of ``addr[2]``, ``addr[6:4]``, ``wdata[2]``, ``wdata[6]``, ``wdata[26:25]``
   * - ``spare_config_nor2_0``
     - ``config``
     - ``spare_config_high_2``
     - ``RESET_B`` of ``addr[3]``, ``addr[8:7]``, ``wdata[8]``, ``wdata[13]``, ``wdata[19]``, ``wdata[22]``, ``wdata[24]``
   * - ``spare_config_inv_1``
     - ``config``
     - ``spare_config_high_3``
     - ``RESET_B`` of ``addr[9]``, ``wdata[1]``, ``wdata[11:9]``, ``wdata[16]``, ``wdata[20]``, ``wdata[23]``
   * - ``spare_config_nand2_1``
     - ``config``
     - ``spare_config_high_4``
     - ``RESET_B`` of ``wdata[12]``, ``wdata[15:14]``, ``wdata[18:17]``, ``wdata[21]``, ``wdata[28:27]``
   * - ``spare_config_nor2_1``
     - ``config``
     - ``spare_config_high_5``
     - ``RESET_B`` of ``wdata[31:29]``
   * - ``spare_sequencer_mux2_0``
     - ``sequencer``
     - ``eco14_contexts_both``
     - the second multiplexer
   * - ``spare_sequencer_mux2_1``
     - ``sequencer``
     - ``eco14_kernel_busy``
     - STATUS bit 0 read multiplexer, IDLE gate

The registers are those of ``u_bridge``. After release 1.4 the ``config`` group holds 2 inverters, 2 NAND2, 2 NOR2, 3 MUX2, 3 buffers and 3 flip-flops, the ``sequencer`` group 4, 4, 4, 1, 3 and 3, and every other group its full mix.

Release 1.5 lays the top out again from its sources, which hold release 1.4's changes in the RTL, so the spares of release 1.4 are free again. The top's layout adds the seven groups with their full mix and tie cells in its own detailed placement stage, after the scan chains are stitched, each at the mean position of its units' cells, as the release 1.1 ECO did, and the tile's four groups are added as in release 1.3.

From release 1.3 the tile carries four groups of the same mix, ``row_0`` to ``row_3``, one for each PE row, 108 cells and 1,451.5 um2 in all (0.7% of the tile's cell area). Each group is placed at the mean position of its row's registers, found by their names after global placement, and legalized around it. The groups are added after the scan chains are stitched, so that none joins a chain, and are ``dont_touch``.

.. list-table:: Tile spare groups, release 1.3
   :header-rows: 1

   * - group
     - serves
     - placed around (x, y)
   * - ``row_0``
     - PE row 0
     - (218.9, 756.9) um
   * - ``row_1``
     - PE row 1
     - (187.1, 548.0) um
   * - ``row_2``
     - PE row 2
     - (131.4, 303.4) um
   * - ``row_3``
     - PE row 3
     - (244.8, 138.1) um

Floorplan
---------

The tile is a tall rectangle of 2.0:1 to 2.2:1 at 58% utilization, PE row 0 at the north and each PE row a horizontal band across it. The op register sits at mid-height with its pins at mid-height on both edges. Each east pin is at the same offset from the lower edge as the west pin it meets in the next tile. Signals route on Metal1 to Metal4, and the grid is Metal1 rails, Metal4 stripes and Metal5 straps, which are the tile's supply pins.

The top places the six tiles in one row along the south edge with channels of at most 20 um. Above them the tile band holds the band registers, the feeders and the weight feed. The SRAMs stand above in three stacks of two back to back: column banks 0, 2 and 4 face down into the tile band, column banks 1, 3 and 5 are mirrored to face up into a second band, and the weight banks stand above that band facing down. Each stack lies over the two tiles it serves. The sequencer, op input and APB bridge are in the north-west, the pixel stream pins in the south-west corner and the result stream pins in the south-east corner. The top routes on Metal1 to Metal5 with a grid of Metal5 and TopMetal1 straps, and TopMetal2 is left to the SoC.

Utilization at a level is its standard-cell area plus its SRAM area over its core area less the tile outlines and the channels between them, measured on the routed database. At 58% a tile of about 222,000 um2 of cells needs a core of about 383,000 um2, or about 417 x 917 um at 2.2:1. The outline is derived again from each synthesis, and the run records give the figures. From release 1.3 the tile keeps release 1.2's outline of 420.00 x 888.30 um and its pins, so that the top's routing stands.

Clocking
--------

The ``clk`` pin is on the west edge at the height of the tile band. A balanced trunk runs east along the band and taps each tile's clock pin, so the six tiles see equal arrival, and the top's registers are balanced to the tiles' internal latency. Each SRAM is clocked from the branch of its bank registers.

.. list-table:: Clock budget (slow corner)
   :header-rows: 1

   * - item
     - tile
     - top
     - total
   * - insertion delay, nominal
     - 1.5 ns
     - 1.9 ns to the tile pins
     - 3.4 ns; with 5% late derate 3.57 ns against 4.6 ns
   * - spread, nominal
     - 0.1 ns
     - 0.1 ns
     - 0.2 ns; with OCV (0.1 of 3.4 ns) 0.54 ns against 0.6 ns
   * - static IR drop
     - 1.0%
     - 2.0%
     - 3.0% of each rail

From release 1.3 a buffer at the tile's ``clk`` pin (``clock_entry``, ``sg13g2_buf_8``) drives the wire to the root of the tile's tree, so that the pin carries only the buffer's input and a short wire, and the tile's timing models need not lump the wire into the pin.

Leaves have a fanout of 8 at most. Every register bank is clocked through a ``vpa_clock_gate`` whose enable is the bank's load condition, and whose test enable is ``scan_en``. The load conditions of the tile's banks are those of Micro-operations above.

Clock trees
~~~~~~~~~~~

From release 1.5 both trees are built for power. Most of a tree's power goes into the wire and pins that it switches, and the sharper the edges that it aims at, the more and the stronger the buffers that drive them. No constraint asks for sharp clock edges: the cells' limit is 2.5 ns, and the registers' own power hardly moves between edges of 0.1 and 0.3 ns. The trees are therefore bounded by the budgets above.

The skew over the whole domain is the sum of the spreads that the levels leave and of the derates, which add about 10% of the insertion delay at the slow corner (5% late on the latest path, 5% early on the earliest). At 3 ns of insertion the derates take about 0.3 ns of the 0.6 ns, which leaves 0.3 ns for the spreads: 0.13 ns inside a tile, 0.1 ns between the six tiles' clock pins, and 0.15 ns between the top's own leaves, of which part overlaps. Each 0.1 ns of insertion costs 0.01 ns of skew. A slow aim saves little at the top, whose tree spans a die of 2.7 mm: aimed at 0.15 ns its leaves spread over 0.37 ns in sign-off's extraction and the skew came to 0.73 ns (run 40), so the top keeps the libraries' aim of 0.1 ns and saves its power in the cluster span, the buffer sizes and the balance instead. Hold is repaired at both corners with 0.1 ns of margin at both levels after the tree is built.

.. list-table:: Clock trees, release 1.5
   :header-rows: 1

   * - item
     - tile
     - top
   * - sinks
     - 1,332 registers, 64 clock gates
     - 6,383 registers, 346 clock gates, 8 SRAM clock pins, 6 tile pins
   * - sinks a leaf buffer
     - at most 8, 4.1 on average
     - at most 8, 5.8 on average
   * - cluster span
     - 120 um
     - 200 um
   * - edge aimed at the registers
     - 0.3 ns
     - 0.1 ns
   * - cells
     - ``sg13g2_buf_2`` and ``sg13g2_buf_4``, no inverters, no wide-wire rules
     - ``sg13g2_buf_4`` and ``sg13g2_buf_8``
   * - levels from the root
     - 4 to 6
     - 5 to 14
   * - buffers
     - 408, 336 of them leaves, and two at the clock pin
     - 1,600 at the tree stage, 1,095 of them leaves, then 28 ``sg13g2_buf_2`` balancing early leaves at the tree stage, 364 on the global routes, 23 to the SRAM clocks and one at the ``clk`` pin: 2,016 on ``clk``, and 19 on ``pclk``
   * - balance
     - the tree builder's, within 0.1 ns
     - leaves into 0.2 ns at the placement's estimate, then into 0.15 ns on the global routes, and the tiles' pins into 0.05 ns, with the tiles' latency taken at 1.15 ns (1.03 ns from release 1.8)
   * - tree power on the window at the tree stage, at the placement's estimate
     - 1.02 mW, and 0.18 mW in the clock gates
     - 5.46 mW, and 1.00 mW in the clock gates
   * - latency, slow corner, sign-off's extraction without fill
     - 1.17 to 1.30 ns from the clock pin
     - 1.81 to 1.88 ns to the tile pins, 3.02 to 3.18 ns to the top's registers

The tile's tree builder leaves up to eleven loads on its root net, where no fanout limit binds it. The loads are grouped by position into groups of at most eight, and each group takes its own ``sg13g2_buf_8`` beside the ``clk`` pin. The top's clock arrivals at the placement's estimate follow those of sign-off's extraction with a correlation of only 0.54, and those on the global routes with 0.976, so the top's own leaves are balanced a second time there. The tiles' latency at 1.15 ns, under the 1.17 to 1.30 ns of the routed tile, makes up for the top's leaves coming out later in sign-off's extraction than at the estimate.

From release 1.6 the balance on the global routes keeps one aim, the latest sink of its first round, through all its rounds, and a leaf that one of its buffers takes more than 0.02 ns past that aim loses the buffer again. Aimed each round at the latest sink of that round, it chased one clock gate that a buffer and the rerouting of its 530 um leaf net had moved 0.37 ns later, added 2,672 buffers and took the top's own registers 0.3 ns past the tiles' (skew 0.625 ns, run 43). With one aim 784 of its buffers stay, and the skew is 0.554 ns (run 44). From release 1.7 it takes the tiles' pins among its leaves, with the tiles' registers 1.33 ns after their pins, as flat timing gives them, where the tree stage takes 1.15 ns: with release 1.7's tile the tiles came out 0.1 to 0.5 ns before the top's own registers, which the balance on its own leaves alone chased with 3,247 buffers. A tile more than 0.1 ns before the aim takes a ``sg13g2_buf_8`` in front of its pin. Release 1.7's tree reaches the top's own registers at 3.17 to 3.33 ns, 0.35 to 0.45 ns later than release 1.6's, and its skew is 0.532 ns without fill and 0.630 ns with the fill grounded (run 46). The tree builder groups the top's clock gates by the delay behind them rather than by place, and 17 leaf drivers of release 1.7's top have a load more than 200 um away. Release 1.8's tile clocks its registers about 0.12 ns sooner after its pin than release 1.7's, so the top takes its tiles' registers 1.03 ns after their pins at the tree stage and 1.21 ns on the global routes. Its tree reaches the top's own registers at 3.19 to 3.35 ns, and its skew is 0.573 ns without fill and 0.644 ns with the fill grounded (run 47).

The compute reset's last stage drives 5,786 reset pins. From release 1.5 the top's tree builder builds its buffer tree too, after the clock tree: 884 buffers in 6 levels, in place of the placer's tree of up to 25 levels, whose recovery paths had the least margin of the top.

Speed grades
------------

From release 1.6 the block is sold in two grades from the same layouts: the 133 MHz part at the specification's 7.5 ns, and a 150 MHz part whose ``clk`` period is 6.666 ns at the slow corner. Everything else is the same in both grades: the outlines and pins, the function in every cycle, the setup uncertainty of 0.225 ns and the hold uncertainty of 0.05 ns, the 5% derates, the top's port budgets in nanoseconds (op stream 3.8 ns, pixel stream 3.4 ns, result stream 3.0 ns, APB 9 ns of its 20 ns period), the 25 MHz scan shift, and every limit of the clock trees, hold cells, IR drop and density. The 3x3 convolution takes the same number of cycles. The constraints take the grade's period from ``CLK_PERIOD`` and default to 7.5 ns. What changes with the period is the bound on the APB bridge's crossings, which is one ``clk`` period, and the tile's own port budgets.

The tile's hop from tile c-1 to tile c keeps the channel's 0.3 ns and shares the rest of 6.666 - 0.225 = 6.441 ns in the proportions of the 133 MHz grade: 2.65 ns from the register to the east pin of tile c-1, 0.3 ns across the channel and 3.491 ns from the west pin to the register of tile c. An east-west input therefore arrives at 2.95 ns and an output is given 3.791 ns outside the tile. The north band gets 4.45 ns of the top's and 1.991 ns of the tile's, the result word 2.9 ns inside the tile and 3.541 ns to the band's capture register, and ``rst_n`` keeps its arrival at 3.0 ns.

Each path class was timed on release 1.5's layouts at 6.666 ns, in sign-off's extraction without fill, before any change (run 41). Each class must fit in 6.441 ns less its setup time and its clock skew, with the margin that the fill and 10% more wire capacitance take, which were up to 0.10 ns and 0.25 ns on release 1.5's long wires.

.. list-table:: Path classes at 6.666 ns, release 1.5's layouts (slack in ns, slow corner)
   :header-rows: 1

   * - class
     - from, to
     - slack
     - what binds it
   * - multiply
     - product operands to the product register
     - -0.184
     - the 16x16 product in one cycle, laid out for 7.5 ns
   * - accumulate
     - product to the 40-bit accumulator
     - -0.085
     - the 40-bit carry
   * - register file write
     - operand through the ALU to an entry
     - -0.133
     - the ALU's add and shift
   * - neighbour and activation hops
     - register in tile c-1 to register in tile c, flat
     - +2.48 or more
     - the wire across the channel
   * - op wavefront
     - ``w_op_in`` to the op register and its held fields' clock gate
     - +0.076 against the grade's budget
     - the held fields' compare
   * - SRAM read
     - ``A_DOUT`` to the read data register
     - +0.346
     - the SRAM's 5.04 to 5.46 ns from clock to data
   * - SRAM address and data setup
     - bank registers to the SRAM's pins
     - +4.34 or more
     - the SRAM's setup of up to 0.97 ns
   * - bank address to operand
     - five stages from the bank address register to the PE operand
     - +0.346 (the SRAM read), +0.565 (band to tile pins)
     - each stage is one cycle, so the SRAM read binds
   * - load write data
     - load engine to every bank's write data register
     - -0.101
     - one register feeding eight banks across the die
   * - stream inputs
     - ``op_data`` and ``pix_data`` to their first registers
     - -0.042 and -0.017
     - the fixed input budgets of 3.8 and 3.4 ns
   * - reset release
     - the last reset stage to every reset pin, recovery
     - tile -0.172, top +0.769, and -0.334 with the fill grounded
     - one register driving 5,786 pins across the die, and a chain of 13 buffers on the tile's ``rst_n``

Only the reset release has its cause in the design's structure. The data classes miss by less than a tenth of the period and were laid out for 7.5 ns, so they are closed in layout. The reset is copied by region (Resets, above), and each copy and the tile's ``rst_n`` get a balanced tree of their own from the tree builder.

The clock trees keep release 1.5's plan. The insertion delay does not depend on the period, so it stays near 3.3 ns against 4.6 ns, and the derates still take about 0.33 ns of the 0.6 ns of skew. Hold is the same check in both grades. The trees' power grows with the frequency, by 12.5% at 150 MHz.

Power
-----

The block's power figure is sign-off's power check of the top on the power window of the bench's workload run, at the typical corner (1.20 V, 25 C), without fill. The window runs from ``window_from_ns`` to ``window_to_ns``, which the workload run prints around three 64-block strips that are convolved, drained and loaded in turn, about 3,200 cycles of sustained work. The activity comes from the run on the final netlist without cell delays, so glitches are left out. The top counts each of its six tiles at the power of the tile's own sign-off run on the same window, which measures tile 0 inside the same bench. The six tiles run the same micro-operations one cycle apart, so tile 0 stands for each.

Release 1.5's target is a power on the window at least 10% below release 1.4's 66.98 mW on the same window, that is at most 60.28 mW, and it stands as a goal in the top's sign-off configuration. Release 1.6 may take at most 3% more than release 1.5's 59.73 mW at 133 MHz, that is 61.52 mW, the goal of its 133 MHz configuration, and release 1.7 at most 1% more than release 1.6's 59.79 mW, that is 60.38 mW. Release 1.8 states its power and does not bound it. Its CNN sum registers load only for CNN, but their inputs follow every accumulator load. The goal of at most 3% more than release 1.7's 59.73 mW that was set for it before its layouts, 61.52 mW, was missed by 0.01 mW (run 47). At 150 MHz the power is stated, not bounded, and the workload runs at 6.666 ns for it. The integration notes give the figure split into its parts, idle and in scan shift.

The registers that the window shows clocked while they hold their value load only when their value changes, from release 1.5: the op register's fields that a kernel keeps for its steps in each tile (Micro-operations, above), the fields from ``msrc`` to ``shift`` of the words in the kernel pipeline's micro-operation delay line, and bits 4 to 15 of each lane of the weight feed. Each of these has a clock gate of its own whose enable is the load condition and a difference between the new value and the held one.

Scan
----

Each chain holds the registers of one clock domain, so shift needs no lockup latch, and no chain ends on the first stage of a synchronizer. Each tile has two chains, and the top has three on ``clk`` and one on ``pclk``.

Views and fill
--------------

Each level carries its own fill and is timed with it. The tile fills Metal1 to Metal5 inside its outline, and the top fills them outside the tiles and TopMetal1 over its whole outline, since the tiles own nothing above Metal5. TopMetal2 is left empty for the SoC. Metal fill is held in each level's database, so that the router's check, sign-off's trace and the GDS see the same shapes. Activ and GatPoly fill is added to the GDS alone, in the level's top cell, at least 1.1 um from every instance, because Activ is not a layer of the database and GatPoly fill must keep clear of the Activ fill. Each layer must reach the kit's global density of 35% to 60%, and 25% to 75% in every 800 um window (TopMetal1 25% to 70%, Activ 35% to 55%, GatPoly at least 15%).

A fill shape adds capacitance to the wires beside, above and below it, and in release 1.2 the flat setup margin without fill (+0.168 ns) lasted to about 7% more wire capacitance. Each metal layer's fill therefore keeps the largest distance from other shapes of its layer at which both levels still meet the 35% minimum with about a point to spare. The tile, whose free area is the smaller, sets every layer. The revised tile of release 1.3 reaches only 35.12% on Metal4 at 1.2 um, so its Metal4 fill keeps 1.0 um (``flow/r1.3/fill.toml``), while the top keeps release 1.2's settings. The densities below are release 1.3's tile:

.. list-table:: Fill distances, in um
   :header-rows: 1

   * - layer
     - from any shape
     - from clock nets, own and adjacent layers
     - between fill shapes
     - tile density with fill
   * - Metal1
     - 1.1
     - 1.0
     - 0.42
     - 36.99%
   * - Metal2
     - 0.42
     - 1.0
     - 0.42
     - 36.39%
   * - Metal3
     - 0.42
     - none
     - 0.42
     - 35.10%
   * - Metal4
     - 1.2 at the top, 1.0 in the release 1.3 tile
     - 1.0
     - 0.42
     - 37.12%
   * - Metal5
     - 2.0
     - 1.0
     - 2.5 in the tile, 1.0 at the top
     - 39.34%
   * - TopMetal1
     - 3.0
     - 3.0
     - 3.0
     - top only, 44.49%

Metal2 and Metal3 keep only the kit's minimum of 0.42 um (MnFil.c), because at 0.5 um the tile falls under 35% on both. Fill also keeps 1.0 um from clock nets on their own layer and leaves the layers directly above and below them unfilled within that distance, to hold the skew against uneven fill. Metal3 takes no such distance, because the tile's Metal3 reaches 35% only with fill at 0.42 um from every wire. Nets that the timing with fill finds near failing can be given the same distance in ``flow/fill/LEVEL.keepout``; no path needed it. Fill is never thinned below a density minimum to save a path. Release 1.8's tile fills Metal3 with polygons that follow the free area, each at least 1 um wide (MnFil.a1) and within a box of 5 um a side (MnFil.a2), cut by 0.42 um gaps spaced evenly along the layer's direction, for 36.32% of its die (``flow/r1.8/fill.toml``, run 48). Rectangles, which must also keep 0.42 um from each other wherever the free area jogs around a via or a wire's end, leave that tile under 35%. Every other layer, and the top on every layer, is filled with rectangles in channels along the layer's direction.

Sign-off's extraction leaves fill out, so the project extracts each level again with every fill shape taken as grounded metal, which bounds the capacitance of floating fill from above. Both levels and the flat design are timed on that extraction, and each level's Liberty models are written from it, one corner a session: the slow model at maximum RC, the typical at typical RC and the fast at minimum RC. The top's sign-off times the tiles through the tile's models so written. Release 1.8's top was laid out to the models of its tile filled in rectangles on every layer, and its sign-off and hand-off read the models of the tile as delivered. Release 1.1's ECO read the tile's models written from sign-off's extraction without fill, and is rebuilt with them unchanged.
