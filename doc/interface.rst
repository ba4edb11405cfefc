Kinghorn-VPA interface
======================

Kinghorn-VPA is driven by three streams and an APB port. Decoded operations arrive on the op stream, pixels and weights arrive on the pixel stream, and results leave on the result stream. Region descriptors and status live in configuration registers reached over APB. This document gives everything that can be seen at the ports of ``vpa_top`` and is the reference for verification. The micro-architecture behind it is in the Kinghorn-VPA specification.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every stream uses a valid and ready handshake: a word is transferred at a rising edge of ``clk`` where both valid and ready are 1. A source that raises valid holds it and its data unchanged until the transfer. The pixel stream accepts a word only for a LOAD that has been accepted on the op stream and has started, and exactly as many words as that LOAD moves.

.. list-table:: Top-level ports
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 7.5 ns (6.666 ns in the 150 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - compute domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB select, enable and direction (PSEL, PENABLE, PWRITE)
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data, valid while ``apb_ready`` is 1 in the access phase of a read
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - PREADY; low inserts wait states
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - PSLVERR, valid while ``apb_ready`` is 1
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1 each
     - ``clk``
     - op stream handshake
   * - ``op_data``
     - in
     - 32
     - ``clk``
     - operation word
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1 each
     - ``clk``
     - pixel stream handshake
   * - ``pix_data``
     - in
     - 64
     - ``clk``
     - one bank word
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1 each
     - ``clk``
     - result stream handshake
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - one bank word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - holds both internal resets inactive; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk``, ``pclk``
     - scan chains (see Scan below)

Port timing in functional mode, counted from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - op stream
     - 3.8 ns
     - 3.8 ns
   * - pixel stream
     - 3.4 ns
     - 3.4 ns
   * - result stream
     - 3.0 ns
     - 3.0 ns
   * - APB (against ``pclk``)
     - 9.0 ns
     - 9.0 ns
   * - scan in shift mode (40 ns)
     - 10.0 ns
     - 10.0 ns

Every port is driven by the equivalent of ``sg13g2_buf_4`` and loaded with 20 fF.

Words and lanes
---------------

A bank word is 64 bits and holds four 16-bit two's complement values in lanes. Lane r occupies bits ``16r+15`` to ``16r``. In an image word, lane r holds the pixel of block row r in one image column. In a weight word of weight bank 0, lane c holds the weight of output column c (c = 0 to 3). In a weight word of weight bank 1, lanes 0 and 1 hold the weights of output columns 4 and 5, and lanes 2 and 3 are not used.

An image is kept in strips. A strip is a row of blocks, and a block is 4 rows by 6 columns of pixels. Block b of a region is held at address ``base + b`` of all six column banks, column c of the block in column bank c. A region in the weight banks holds one tap at each address: tap k is at address ``base + k`` of both weight banks. Addresses are 8 bits. A region must not run past address 255, and an operation whose region does would give an undefined result.

Operation word
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - ``opcode``
     - see the table of operations
   * - 27:25
     - ``src``
     - descriptor index of the source region
   * - 24:22
     - ``aux``
     - descriptor index of the second source, the coefficients or the weights
   * - 21:19
     - ``dst``
     - descriptor index of the destination region
   * - 18:13
     - ``shift``
     - write-back shift count, 0 to 39; a larger value is taken as 39
   * - 12:10
     - ``func``
     - function, by operation
   * - 9:8
     -
     - reserved, write 0
   * - 7:0
     - ``count``
     - number of blocks (or taps for a weight region); 0 means 256

.. list-table:: Operations
   :header-rows: 1

   * - opcode
     - name
     - fields used
     - result
   * - 0
     - NOP
     -
     - nothing
   * - 1
     - LOAD
     - ``dst``, ``count``
     - writes the next words of the pixel stream into region ``dst``
   * - 2
     - DRAIN
     - ``src``, ``count``
     - sends region ``src`` on the result stream
   * - 3
     - CONV3X3
     - ``src``, ``aux``, ``dst``, ``shift``, ``count``
     - 3x3 convolution with nine coefficients
   * - 4
     - WINDOW
     - ``src``, ``aux``, ``dst``, ``func``, ``count``
     - minimum (``func`` = 3) or maximum (``func`` = 4) over each 3x3 window
   * - 5
     - EWISE
     - ``src``, ``aux``, ``dst``, ``shift``, ``func``, ``count``
     - element-wise function of two regions, or of one for the shifts
   * - 6
     - CNN
     - ``src``, ``aux``, ``dst``, ``shift``, ``func``, ``count``
     - one output-channel-parallel CNN pass
   * - 7 to 15
     -
     -
     - taken as NOP, and STATUS.BADOP is set

LOAD and DRAIN move words in stream order. For a column region, word i of the stream is column bank ``i mod 6`` at address ``base + i div 6``, and the operation moves ``6 x count`` words. For a weight region, word i is weight bank ``i mod 2`` at address ``base + i div 2``, and the operation moves ``2 x count`` words.

Arithmetic
~~~~~~~~~~

Products are exact 32-bit products of 16-bit operands. Sums are kept in 40 bits and wrap. Write-back with count n (0 to 39) takes a 40-bit sum S and gives ``sat16((S >>> n) + S[n-1])``, evaluated on 41 bits, where ``S[n-1]`` is 0 for n = 0 and ``sat16`` clips to -32768 and 32767. This rounds half up. ALU functions are computed on 17 bits and saturate to 16 bits.

Results
~~~~~~~

In the formulas below, ``I(y, x)`` is a pixel of the source image around block b, with y from -1 to 4 and x from -1 to 6. Rows 0 to 3 and columns 0 to 5 are the block itself. Row -1 is lane 3 of the word at the same column in the strip above (address ``north + b``), and row 4 is lane 0 of the word in the strip below (address ``south + b``). Column -1 is column 5 of block b-1, and column 6 is column 0 of block b+1, with their rows -1 and 4 taken the same way. A pixel outside the strip ends (b-1 < 0 or b+1 >= ``count``) or in an absent strip above or below (descriptor flag clear) is 0.

.. list-table::
   :header-rows: 1

   * - operation
     - result word of block b, column c, lane r
   * - CONV3X3
     - ``wb(sum over dy, dx of K(dy, dx) x I(r+dy, c+dx), shift)``, where ``K(dy, dx)`` is lane 0 of weight bank 0 at address ``base + 3(dy+1) + (dx+1)`` of region ``aux``
   * - WINDOW
     - the minimum or maximum of ``I(r+dy, c+dx)`` over dy, dx in -1, 0, 1; ``aux`` names the register-file entry that holds the running value and does not change the result
   * - EWISE add, sub, absdiff, min, max (``func`` 0 to 4)
     - ``f(A, B)`` on 17 bits, saturated, where A is from ``src`` and B from ``aux``; sub gives ``A - B``; the shift count is not used
   * - EWISE mul (``func`` 5)
     - ``wb(A x B, shift)``
   * - EWISE shl, asr (``func`` 6, 7)
     - ``sat16(A << min(shift, 15))`` or ``A >>> min(shift, 15)``; ``aux`` is not read
   * - CNN
     - ``wb(S, shift)`` with ``S = S0 + sum over k of act(b, k, r) x W(c, k)``
   * - LOAD, DRAIN
     - the word itself

For CNN, region ``aux`` is a weight region and its descriptor's ``south`` field gives the number of taps K (0 means 256). ``W(c, k)`` is the weight of output column c at tap k. ``act(b, k, r)`` is lane r of the activation word at address ``base + K x b + k`` of column bank ``abank`` of region ``src``. ``S0`` is 0 unless ``func`` bit 0 (KEEP) is set, in which case it is the sum that the PE holds from the previous CNN operation (its last block's sum), whatever other operations ran since, and 0 after a reset of the compute domain (``rst_n``) or before the first CNN. With ``func`` bit 1 (NOWB) set, no result is written and the sums are kept for the next CNN operation. KEEP and NOWB are meant for layers of more than 256 taps, in passes of one block (``count`` = 1) between which the weight banks are reloaded. With a larger count, every block of the operation starts from the previous block's sum when KEEP is set.

Region descriptors
------------------

Eight descriptors, DESC0 to DESC7, are held in the configuration registers. An operation captures the descriptors it names when it is accepted on the op stream, so an APB write to a descriptor affects only operations accepted after the ``clk`` cycle in which the write is performed, which comes before the access completes.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``base``
     - first address of the region
   * - 15:8
     - ``north``
     - first address of the strip above (CONV3X3, WINDOW)
   * - 23:16
     - ``south``
     - first address of the strip below (CONV3X3, WINDOW), or the number of taps of a weight region (CNN)
   * - 24
     - ``has_north``
     - the strip above is present; otherwise row -1 reads as 0
   * - 25
     - ``has_south``
     - the strip below is present; otherwise row 4 reads as 0
   * - 26
     - ``weights``
     - the region is in the weight banks, read for LOAD and DRAIN only. Kernels take ``src``, ``dst`` and EWISE's ``aux`` in the column banks and the ``aux`` of CONV3X3 and CNN in the weight banks, whatever the flag.
   * - 29:27
     - ``abank``
     - column bank of the activation words (CNN source, 0 to 5)
   * - 31:30
     -
     - reserved, read as written

Registers
---------

The registers are in the compute domain and are reached through the APB bridge. Addresses are byte offsets on ``apb_addr``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000
     - ID
     - read
     - 0x56504104
     - block identifier, with the PE row count in bits 3:0
   * - 0x004
     - STATUS
     - read, bit 8 write 1 to clear
     - 0x00000010
     - see below
   * - 0x008
     - KCYCLES
     - read
     - 0
     - bits 15:0: cycles of the last kernel operation that finished, bits 31:16 read as 0
   * - 0x00C
     - CONVMAX
     - read, write clears
     - 0
     - bits 15:0: the largest KCYCLES of any CONV3X3 since reset or the last write, bits 31:16 read as 0. A write performed in the cycle in which a CONV3X3 finishes leaves that operation's count.
   * - 0x010
     - SCRATCH
     - read and write
     - 0
     - no function
   * - 0x014
     - REVISION
     - read
     - 0x00000108
     - bits 15:8: major revision, bits 7:0: minor revision, bits 31:16 read as 0
   * - 0x040 + 4i
     - DESCi (i = 0 to 7)
     - read and write
     - 0
     - region descriptor i

.. list-table:: STATUS fields
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - KBUSY
     - a kernel operation has started and its last bank write is still to come
   * - 1
     - LBUSY
     - a LOAD is running
   * - 2
     - DBUSY
     - a DRAIN is running or its words are not all sent
   * - 3
     - QUEUED
     - an accepted operation has not started
   * - 4
     - IDLE
     - bits 0 to 3 are all 0
   * - 7:5
     -
     - read as 0
   * - 8
     - BADOP
     - an operation with a reserved opcode has finished (from the cycle after DONE counts it), sticky. A write of 1 performed in the cycle in which a reserved opcode finishes leaves it set.
   * - 15:9
     -
     - read as 0
   * - 31:16
     - DONE
     - count of operations finished since reset, NOPs and reserved opcodes included, modulo 65536

STATUS gives the state of one ``clk`` cycle, the cycle in which the read is performed. DONE counts an operation from the cycle in which it finishes, and in that cycle its busy bit no longer counts it. A busy bit is 1 only while an operation of its class that DONE does not yet count has started, or for QUEUED is waiting. A read therefore never shows an operation both finished and busy. A kernel operation finishes in the cycle of its last bank write. A second kernel operation that is still running keeps KBUSY at 1. LOAD, DRAIN, NOP and reserved opcodes behave in the same way.

KCYCLES counts the cycles that follow the cycle in which the sequencer starts a kernel operation, up to and including the cycle in which its last result word is written to its bank. The start cycle itself is not counted. CONVMAX compares and keeps the same count. For a kernel operation that is accepted while the block is idle and runs alone, KCYCLES is exactly the figure below, with n the block count and K the tap count of the weight region (a count of 0 stands for 256). The halo flags, region addresses, shift and KEEP change nothing. A CONV3X3 of 64 blocks reads 662.

.. list-table:: KCYCLES of a kernel operation alone
   :header-rows: 1

   * - operation
     - KCYCLES
   * - CONV3X3
     - 10n + 22
   * - WINDOW
     - 11n + 22
   * - EWISE SHL and ASR (four micro-operations a block)
     - 4n + 22
   * - other EWISE functions (three micro-operations a block)
     - 3n + floor((n - 1) / 4) + 22
   * - CNN with NOWB
     - Kn + 22
   * - CNN with write-back, K of 15 or more
     - Kn + n + 21
   * - CNN with write-back, K of 14 or less
     - t + 22, with t as below

In an EWISE of three micro-operations a block, every fourth block after the first waits one cycle, because its read meets the bank write of an earlier block. In a CNN with write-back, the taps issue one a cycle, except that no tap issues in the cycle that comes exactly 10 + ``abank`` cycles after the cycle of the last tap of a block. t is the cycle of the last tap, with the first tap's cycle counted as 1. With K of 15 or more this costs one cycle for every block but the last.

A write to a register whose access is read only (ID, KCYCLES and REVISION) has no effect and ends without ``apb_slverr``. An access to any other offset has no effect, returns 0 and ends with ``apb_slverr``.

REVISION reads 0x00000108 in release 1.8, 0x00000107 in release 1.7 and 0x00000106 in release 1.6 (each in both speed grades), 0x00000105 in release 1.5, 0x00000104 in release 1.4, 0x00000103 in release 1.3, 0x00000102 in release 1.2 and 0x00000101 in release 1.1. Release 1.0 has no REVISION register, so software that reads 0x014 there gets 0 with ``apb_slverr``, and can tell the releases apart.

An APB access takes a few cycles of both clocks, because it is forwarded to the compute domain by a four-phase request and acknowledge. ``apb_ready`` stays 0 until the acknowledge returns and the compute domain's reset state has been sampled once more, so an access takes 8 to 9 ``pclk`` cycles, counted from the cycle of the setup phase to the one in which ``apb_ready`` is 1, with ``pclk`` at 20 ns and ``clk`` at 7.5 ns or 6.666 ns. Each access takes effect exactly once. The request is raised at the end of the setup phase.

Kernel timing
-------------

A kernel operation expands into micro-operations that the array executes at one per cycle, with idle cycles where a bank is busy. In steady state CONV3X3 takes 10 cycles per block, WINDOW 11, EWISE 3 to 5, and CNN K cycles plus about one per block. A CONV3X3 of 64 blocks on resident data takes at most 700 cycles by KCYCLES, and two such operations issued back to back start with no idle cycle between them.

Stream rates
------------

A LOAD takes one word per cycle from the pixel stream while ``pix_valid`` is 1, and a DRAIN sends one word per cycle on the result stream while ``res_ready`` is 1, in every cycle in which no kernel operation holds the bank cycle of the word. A LOAD and a DRAIN that want the same bank cycle are served LOAD first. With its partner ready throughout and no kernel running, a LOAD or DRAIN of N words therefore transfers them in N consecutive cycles.

Ordering
--------

Operations take effect in the order in which they are accepted. The sequencer starts them in that order. A kernel operation, a LOAD and a DRAIN can run at the same time, and a later operation starts only when no earlier unfinished operation writes an address that it reads or writes, or reads an address that it writes. Results therefore always equal those of strictly sequential execution. The column banks and the weight banks are separate address spaces, and an activation region of CNN counts as its addresses in every column bank.

.. list-table:: Outcome where requests meet
   :header-rows: 1

   * - requests
     - outcome
   * - kernel, then LOAD into a region that the kernel reads or writes
     - the LOAD waits until the kernel has finished; its words stay on the pixel stream (``pix_ready`` 0)
   * - LOAD, then kernel reading the loaded region
     - the kernel waits for the LOAD's last word
   * - kernel, then DRAIN of its destination
     - the DRAIN starts after the kernel's last bank write and sends the new results
   * - DRAIN stalled by ``res_ready`` 0, then kernel writing the drained region
     - the kernel waits until the DRAIN has read its last word; the drain sends the old words
   * - LOAD and DRAIN on the same region
     - the later one waits for the earlier one
   * - operations on disjoint regions
     - run together; their order is free, and the results are the same
   * - two accesses to one bank in one cycle
     - never happens: kernel accesses are reserved ahead, and streams use the bank cycles left free
   * - APB write to a descriptor, op accepted in the same ``clk`` cycle as the write takes effect
     - the operation captures the old value
   * - APB write to a descriptor while an operation that names it runs or waits
     - no effect on that operation
   * - APB read of STATUS, KCYCLES or CONVMAX while operations run
     - returns the value at the ``clk`` cycle in which the read is performed

Resets
------

``rst_n`` resets the compute domain. It may be asserted at any time. The block samples it on ``clk``, and the reset takes effect three ``clk`` cycles after the first edge that sees it low. From then on every compute register is cleared, the queues, the streams and the running operations are dropped, the configuration registers return to their reset values, and ``op_ready``, ``pix_ready`` and ``res_valid`` are 0. The bank contents survive: a bank write either completes with its whole word at its own address or does not happen, and no other word changes. A transfer accepted in the cycles between ``rst_n`` falling and the reset taking effect is dropped. Its operation does not complete, but a bank write that it causes may still happen, with its whole word. After ``rst_n`` rises, the domain leaves reset at the fourth ``clk`` edge that sees it high. ``op_ready`` rises after the fifth, so the first transfer can happen at the sixth. An APB access is served normally once its setup phase ends at or after the third ``pclk`` edge after the domain has left reset, which is at most four ``clk`` and three ``pclk`` cycles after ``rst_n`` rises. ``rst_n`` must stay low for at least 10 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer.

``presetn`` resets the APB domain alone. The bridge's handshake is cleared as soon as ``presetn`` falls, so ``apb_ready`` is 0 while it is low. The address, direction and write data of the last forwarded access are not reset. They keep their values until the bridge starts the next access, so an access that was forwarded before ``presetn`` falls either takes its whole effect or has none, and never writes a mix of old and new bits or another register. Such an access can still be performed in the compute domain up to and including the ``clk`` cycle that begins at the second rising edge of ``clk`` after ``presetn`` falls. It is performed if the compute domain sampled the request at a rising edge of ``clk`` before ``presetn`` fell, and it may be performed if ``presetn`` falls close to such an edge. An access that is not performed by that cycle has no effect. The master gets no response to it in either case. ``presetn`` must stay low for at least 2 ``pclk`` cycles and 3 ``clk`` cycles. The first access after ``presetn`` rises completes normally, but one whose setup phase begins within two ``pclk`` cycles of the rise can take one ``pclk`` cycle more.

While the compute domain is in reset, an APB access whose setup phase begins at or after the third ``pclk`` edge after the reset has taken effect completes with no wait state (two ``pclk`` cycles) with ``apb_slverr``, reads 0 and has no effect. An access that is waiting for its acknowledge when the compute domain enters reset completes the same way.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clock ports carry the tester's 25 MHz shift clock. Each chain shifts one bit per rising edge from its ``scan_in`` bit to its ``scan_out`` bit. In functional mode both are 0.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - the top's ``clk`` registers
   * - ``scan_in[3]``, ``scan_out[3]``
     - the top's ``pclk`` registers
   * - ``scan_in[4+2c+1:4+2c]``, ``scan_out[4+2c+1:4+2c]``
     - the two chains of tile c
