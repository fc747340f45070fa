Rata-WGE interface
==================

Rata-WGE accumulates the weight gradient dW = X\ :sup:`T` dY of one layer over
packed training sequences into a 64 x 128 FP32 tile. You load a pack's segment
descriptors, stream its raw operands through the ingress port, and read the
finished tile from the drain port. This document gives everything that is seen
at the ports and registers of the top level ``rata_wge``, fully enough to build
a testbench from. The arithmetic is specified in the section "Arithmetic" below,
and the reference model in ``model/`` computes it bit for bit.

This document describes release 1.1. Release 1.0 lacks the register
``PADDING`` and its ``ID`` reads version 0x01. Its release notes list what else
differs.

Terms
-----

============  ==============================================================
term          meaning
============  ==============================================================
token         one position of a training sequence (one column of X and dY)
pack          up to 4,096 tokens, described by up to 64 segments
segment       a run of tokens that is either kept or padding
chunk         16 consecutive tokens of a pack as they arrive (raw)
block         16 kept tokens, after padding is dropped (dense)
d             lane dot depth, the parameter ``DEPTH`` (2)
group         d consecutive tokens of a block, summed in one step
tile          the 64 x 128 FP32 result of one pack
============  ==============================================================

Depth 2 is the only depth offered. The top stops elaboration with an error at
any other value of ``WGE_DEPTH`` (``rtl/wge_config.vh``).

Ports
-----

All ports except ``apb_*`` are synchronous to ``clk``. Every transfer on a
valid/ready port completes at a rising edge of ``clk`` at which both valid and
ready are 1. Data and valid must be held until the transfer completes.

===============  =====  =====  ======  ================================================
port             dir    width  clock   use
===============  =====  =====  ======  ================================================
``clk``          in     1              core clock, 900 MHz
``rst_n``        in     1              core reset, active low
``pclk``         in     1              APB clock, 100 MHz, asynchronous to ``clk``
``presetn``      in     1              APB reset, active low
``ing_valid``    in     1      clk     ingress beat offered
``ing_ready``    out    1      clk     ingress beat accepted
``ing_data``     in     128    clk     16 tokens of one feature, token t in bits 8t+7 to 8t
``desc_valid``   in     1      clk     descriptor offered
``desc_ready``   out    1      clk     descriptor accepted
``desc_data``    in     32     clk     segment descriptor
``drn_valid``    out    1      clk     drain beat offered
``drn_ready``    in     1      clk     drain beat accepted
``drn_data``     out    256    clk     eight FP32 values of one column
``drn_last``     out    1      clk     last beat of a tile
``apb_psel``     in     1      pclk    APB select
``apb_penable``  in     1      pclk    APB enable (access phase)
``apb_pwrite``   in     1      pclk    1 for a write
``apb_paddr``    in     8      pclk    byte address
``apb_pwdata``   in     32     pclk    write data
``apb_prdata``   out    32     pclk    read data
``apb_pready``   out    1      pclk    access complete
``apb_pslverr``  out    1      pclk    access failed, valid with ``apb_pready``
``test_mode``    in     1              1 in scan test, 0 in functional operation
``scan_en``      in     1              1 while scan chains shift
``scan_in``      in     18             scan chain inputs
``scan_out``     out    18             scan chain outputs
===============  =====  =====  ======  ================================================

In functional operation ``test_mode`` and ``scan_en`` must be 0. The scan
chains are described in the specification, section "Test".

Operating sequence
------------------

1. After reset, write 1 to ``CTRL.enable``. While it is 0, ``desc_ready`` and
   ``ing_ready`` are 0 and nothing is lost.
2. Send the descriptors of a pack on ``desc_*``, ending with one that has its
   ``last`` bit set.
3. Send the pack's raw beats on ``ing_*`` in the order given below.
4. Read the tile from ``drn_*``: 1,024 beats, the last marked by ``drn_last``.

Steps 2 to 4 overlap. You can send the next pack's descriptors as soon as
``desc_ready`` allows, and keep ``ing_valid`` high across packs. The engine
starts a pack's accumulation while the previous tile is still draining.

Descriptors
-----------

A descriptor describes one segment of a pack.

=========  =====  ==============================================================
bits       field  meaning
=========  =====  ==============================================================
11:0       start  first token of the segment within the pack
24:12      len    number of tokens, 1 to 4,096
25         pad    1 if the segment is padding, whose tokens are dropped
26         last   1 on the pack's last segment
31:27             ignored
=========  =====  ==============================================================

Segments must be contiguous: the first starts at token 0 and each later one at
the sum of the lengths before it. The pack length N is the sum of the lengths
taken, at most 4,096.

``desc_ready`` is 1 only while the segment table is free. The table holds one
pack. It becomes free again once the pack's last raw beat has been accepted on
the ingress and its keep masks have been read, so the next pack's descriptors
are accepted while the previous pack is still being computed.

Descriptor errors
~~~~~~~~~~~~~~~~~

The engine never stops on a bad descriptor. It corrects the segment, sets a
bit in ``ERROR`` and goes on. The rules are applied in this order to each
descriptor, with S the number of tokens taken so far in the pack and n the
number of segments taken so far.

1. If ``len`` is 0, ``ERROR.zero_length`` is set and the descriptor adds no
   segment. Its ``last`` bit still ends the pack.
2. Otherwise, if ``start`` is not S, ``ERROR.start`` is set and the segment is
   taken as starting at S. Once S has reached 4,096 no 12-bit ``start`` can
   match, so every later descriptor of the pack with a nonzero length sets it.
3. If S + ``len`` exceeds 4,096, ``ERROR.overflow`` is set and the length is
   cut to 4,096 - S. A segment cut to zero tokens is not taken, and its
   ``last`` bit still ends the pack.
4. A segment that is taken becomes entry n of the table. Descriptors that
   add no segment do not count towards n.
5. If n reaches 64 and the segment's ``last`` bit is 0, ``ERROR.count`` is set
   and the pack ends after this segment. The descriptors that follow belong to
   the next pack.

Each ``ERROR`` bit is set at the first rising edge of ``clk`` after the one at
which the descriptor that causes it is accepted.

A pack can end with N = 0, for example a single descriptor of length 0 with
``last`` set. Such a pack has no raw beats and is treated as a pack with no
kept token (see "Packs without kept tokens").

Ingress
-------

Each raw beat carries one feature of one chunk: 16 tokens of FP8, token t of the
chunk in bits 8t+7 to 8t. X beats carry FP8 E4M3 values of X features 0 to 63,
and dY beats carry FP8 E5M2 values of dY features 0 to 127. A pack of N tokens
has K = ceil(N / 16) chunks, and chunk c holds tokens 16c to 16c+15. Tokens at
N and above in the last chunk are dropped whatever their values.

The beats of a pack come in this fixed order, 192K beats in all.

1. The 64 X beats of chunk 0, features 0 to 63.
2. For each chunk c from 0 to K-2, a period of 192 beats that carries the dY
   beats of chunk c and the X beats of chunk c+1:

   * dY features 0 to 7;
   * then, for i from 0 to 59, X feature i, dY feature 8+2i and dY feature
     9+2i;
   * then X features 60 to 63.

3. The 128 dY beats of chunk K-1, features 0 to 127.

The next pack's beats may follow immediately. ``ing_ready`` is 0 until the
pack's descriptors (through its last one) are in the table, and it can drop
for a few cycles at any beat while the residue memory or the dense-beat queue
is busy, at the pace given in "Throughput".

Compaction
~~~~~~~~~~

A token is kept if it is below N and its segment's ``pad`` bit is 0. The
kept tokens of a pack, in token order, form its dense token sequence of T
tokens. Block b holds dense tokens 16b to 16b+15. A pack has
B = ceil(T / 16) blocks. When T is not a multiple of 16, the last block is a
short block, filled up to 16 tokens with +0.0 in both X and dY (code 0x00).

Packs without kept tokens
~~~~~~~~~~~~~~~~~~~~~~~~~

A pack with T = 0 (all tokens padding, or N = 0) is computed as one block of
16 tokens of +0.0. Its tile therefore drains as 8,192 values of +0.0
(0x00000000), and it overwrites the previous tile like any other pack.

Drain
-----

Once a pack's last block has been accumulated, the engine sends its tile on the
drain port as 1,024 beats. Each beat is the eight FP32 values of one column j
(dY feature) for the eight rows 8p to 8p+7 (X features) of one partition p.
Row 8p+r is in bits 32r+31 to 32r.

Columns come in order j = 0 to 127. For each column, the partitions come in the
order 0, 4, 1, 5, 2, 6, 3, 7. ``drn_last`` is 1 on the beat of column 127 and
partition 7 and 0 on every other beat. Tiles drain in pack order.

``drn_valid`` can be 0 between beats. You can hold ``drn_ready`` low for any
time. The engine then stops at the first point where it would overwrite an
entry of the undrained tile, and the ingress fills and stops in turn. Nothing is
lost.

Throughput
----------

At depth d the engine takes one dense block every 4,096/d cycles of ``clk``,
2,048 at d = 2. Conflict stalls can add up to 1,100/1,024 of that, so a block
takes at most 4,400/d cycles (2,200).

While a feature holds a residue, the compactor merges one raw beat every two
cycles, and it waits while the dense-beat queue is full, which happens because
a block's dense beats leave together. A block needs 192 / (1 - p) raw beats at
a padding share p. At d = 2 the block rate holds up to 75% padding: packs of 8
to 10 blocks with 75% padding take 2,135 cycles a block (run
``rata_wge_signoff_6``).

Each pack also adds the X beats of its first chunk and the pipeline fill, and
a tile drains at up to one beat a cycle, so a pack takes at least 1,024
cycles. Back-to-back packs of one and two blocks take 2,068 cycles a block in
the same run. Small packs with much padding pay that overhead at the
compactor's pace: packs of two and three blocks with 75% padding took 2,138 to
2,203 cycles a block (run ``padded_rate_1``).

Arithmetic
----------

Operands
~~~~~~~~

=======  ====  ========  =====  ==============================================
format   bias  exponent  man.   special codes
=======  ====  ========  =====  ==============================================
E4M3     7     4 bits    3      S.1111.111 is NaN; no infinity; max 448
E5M2     15    5 bits    2      S.11111.00 is infinity; S.11111.xx (xx not 0) is NaN
=======  ====  ========  =====  ==============================================

A zero exponent field gives a subnormal value (0.m x 2\ :sup:`1-bias`). X uses
E4M3 and dY uses E5M2.

Group sum
~~~~~~~~~

For each tile entry (i, j), each group of d dense tokens gives a group sum of
the d products X[i][t] x dY[j][t].

* If any product is NaN (a NaN operand, or infinity times zero), or the
  products include both +infinity and -infinity, the group sum is NaN.
* Otherwise, if a product is +infinity or -infinity, the group sum is that
  infinity.
* Otherwise the exact sum of the products is rounded once to FP32, to nearest
  with ties to even. An exact zero gives +0.0.

Every finite product is a multiple of 2\ :sup:`-25` below 2\ :sup:`25` in
magnitude, so the exact sum fits a 56-bit fixed-point word and no rounding
step overflows.

Accumulation
~~~~~~~~~~~~

Each entry starts a pack with the group sum of the pack's group 0. Every later
group sum is added to it in token order, one IEEE 754 FP32 addition each,
rounded to nearest with ties to even. An addition with a NaN operand, or of
infinities of opposite sign, gives the quiet NaN 0x7FC00000. Every NaN that
the engine produces is 0x7FC00000. An addition that overflows gives an
infinity. Because every nonzero group sum is a multiple of 2\ :sup:`-25`, no
accumulator value is ever subnormal.

The result depends on d, because the groups are rounded separately. The
reference model computes it for d = 2, 4 and 8.

Registers
---------

Registers are 32 bits wide at word addresses. ``ID`` and ``CORE_STATE`` belong
to the APB clock domain. All others belong to the core clock domain. An access
to them is passed to the core through a handshake and completes with
``apb_pready`` once the core has acknowledged it, a few ``pclk`` cycles later.

=======  ==============  ======  =========  =====================================
offset   name            access  reset      fields
=======  ==============  ======  =========  =====================================
0x00     ``ID``          RO      see below  31:16 0x5747, 15:8 version, 7:0 d
0x04     ``CORE_STATE``  RO      1          0 ``in_reset``: the core is in reset, as seen from the APB side
0x10     ``CTRL``        RW      0          0 ``enable``: open the descriptor and ingress ports
0x14     ``STATUS``      RO      0          0 ``busy``: 1 from the acceptance of a pack's first descriptor until its last raw beat has been accepted and its tile has fully drained
0x18     ``ERROR``       RW1C    0          0 ``zero_length``, 1 ``start``, 2 ``overflow``, 3 ``count``
0x1C     ``PACKS``       RO      0          packs whose last drain beat has been accepted, modulo 2\ :sup:`32`
0x20     ``BLOCKS``      RO      0          blocks sent to the partitions, short and zero blocks included, modulo 2\ :sup:`32`
0x24     ``PADDING``     RO      0          padding tokens dropped since the core reset, modulo 2\ :sup:`32`
=======  ==============  ======  =========  =====================================

The version field of ``ID`` is 0x02 in release 1.1 and 0x01 in release 1.0, so
``ID`` reads 0x57470202 as built (d = 2), and 0x57470102 in release 1.0.
Release 1.0 has no ``PADDING``. There, offset 0x24 is answered like any other
unmapped offset.

* Writes to read-only registers and to reserved bits are ignored and complete
  without an error.
* An access to any other offset completes with ``apb_pslverr`` = 1 and has no
  effect.
* An access to a core-domain register while ``CORE_STATE.in_reset`` is 1
  completes with ``apb_pslverr`` = 1 and has no effect.
* Every read that completes with ``apb_pslverr`` = 1 returns 0.
* ``apb_prdata`` is valid in the cycle in which ``apb_pready`` is 1 for a read,
  and 0 in every other cycle.

Padding count
~~~~~~~~~~~~~

Each pack adds its N - T padding tokens to ``PADDING``, with N the pack length
and T its kept token count as the descriptor rules leave them (sections
"Descriptor errors" and "Compaction"). A token position is counted once, although
it arrives in every X and dY beat of its chunk. Tokens at N and above in the last
chunk are not padding and are never counted. A pack with N = 0 adds 0, and a
pack without kept tokens adds N.

The engine adds a pack's whole count when it starts the pack's accumulation,
before the first block of the pack is sent to the partitions. A pack's padding is
therefore included once ``BLOCKS`` has counted any block of the pack, and always
once ``PACKS`` has counted the pack. It is never included before the pack's last
descriptor has been accepted. To get a count that covers the packs that
``PACKS`` reports, read ``PACKS`` first and ``PADDING`` after it.

Conflicts
~~~~~~~~~

=========================================================  ==========================================
requests that meet                                         outcome
=========================================================  ==========================================
``ERROR`` write of 1 and a new error on the same bit       the bit stays 1
in the same core cycle
``CTRL.enable`` cleared during a pack                      the ports close at the next beat boundary;
                                                           the engine finishes everything already
                                                           accepted, and accepts the rest once enabled
``PACKS``, ``BLOCKS`` or ``PADDING`` read while it counts  the value before or after the count; the
                                                           order is free
descriptor and ingress of one pack                         the ingress waits for the pack's last
                                                           descriptor
next pack's descriptors while a pack is in the table       ``desc_ready`` stays 0 until the table is free
drain back-pressure against accumulation                   accumulation waits, no entry is overwritten
                                                           before it is drained
=========================================================  ==========================================

Resets
------

Both resets are active low and may be asserted at any time. Each is
synchronized to its own clock by two flip-flops, for assertion as well as
release, so every port signal changes only after an edge of its own clock.
The synchronized reset clears every register whose value matters after
reset, including those behind clock gates. Data registers that a cleared
valid bit or counter guards keep their contents, which are never used.

===========  ===================================  ====================================================
reset        minimum length                       what it does alone
===========  ===================================  ====================================================
``rst_n``    32 ``clk`` cycles and 3 ``pclk``     clears the whole engine: segment table state,
             cycles                               residues, queued beats, partitions and the
                                                  undrained tile. ``CTRL``, ``ERROR``, ``PACKS``,
                                                  ``BLOCKS`` and ``PADDING`` return to their reset
                                                  values. APB keeps working; core-register
                                                  accesses get ``apb_pslverr``.
``presetn``  3 ``pclk`` cycles                    clears the APB interface only. The core and its
                                                  registers keep running and keep their values.
===========  ===================================  ====================================================

Core reset timing
~~~~~~~~~~~~~~~~~

The core is in reset from the second rising edge of ``clk`` at which
``rst_n`` is sampled low. From that edge until the core leaves reset,
``ing_ready``, ``desc_ready`` and ``drn_valid`` are 0. A transfer that
completes before that edge is lost with the rest of the engine's state.
The core leaves reset at the second rising edge of ``clk`` at which
``rst_n`` is sampled high. ``CTRL.enable`` is then 0, so the ports stay
closed until you set it again. A core reset in the middle of a pack leaves
``PADDING`` at 0, whether or not the pack had been counted, and the packs
sent after the reset are counted from 0.

``CORE_STATE.in_reset`` follows the core's reset through a two-flip-flop
synchronizer in the APB domain. It can therefore lag the core's reset by up to
three ``pclk`` cycles, reading 0 after the core has entered reset and 1 after it
has left it, and a core-register access started in that time completes with
``apb_pslverr``. An access that is waiting for
the core when the core enters reset completes with ``apb_pslverr``. A write
that the core had already performed is cleared by the reset.

APB reset timing
~~~~~~~~~~~~~~~~

The APB interface is in reset from the second rising edge of ``pclk`` at which
``presetn`` is sampled low, until the second rising edge at which it is
sampled high. During that time ``apb_pready`` is 0, so no access completes.
A core-register write that was waiting for the core when ``presetn`` fell may
or may not take effect; the core never performs it twice and never performs
half of it. After the reset, the first core-register access waits until the
core has dropped its acknowledge of the cut access.
