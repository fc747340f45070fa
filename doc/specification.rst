Rata-WGE specification
======================

Rata-WGE is the weight-gradient engine of one compute tile of a language-model
training accelerator. It accumulates dW = X\ :sup:`T` dY over packed training
sequences into a 64 x 128 FP32 tile, at 900 MHz in ASAP7. X (64 input features,
FP8 E4M3) and dY (128 output features, FP8 E5M2) arrive feature-major, 16
tokens per beat. The engine is a shared top, ``rata_wge``, and eight instances
of one hardened partition, ``wge_part`` (``u_part0`` to ``u_part7``).
Partition p owns tile rows 8p to 8p+7.

What you see at the ports and registers is specified in the interface
document. This document describes how the engine is built: its units, the
link between the top and the partitions, the partition's schedule, and the
clocks, resets, floorplan, power grid and timing budgets.

Names
-----

================================  ==========================================
item                              name
================================  ==========================================
levels                            ``rata_wge`` (top), ``wge_part`` (partition)
partition instances               ``u_part0`` to ``u_part7``
clocks                            ``clk`` (core, 1.111 ns), ``pclk`` (APB, 10 ns)
resets                            ``rst_n`` (core), ``presetn`` (APB), active low
modes                             ``func``, ``shift`` (both clocks at 10 ns)
lane dot depth                    ``DEPTH`` (d), set by ``WGE_DEPTH`` in ``rtl/wge_config.vh``, 2
================================  ==========================================

Data flow
---------

1. The descriptor unit checks each descriptor and writes the segment table
   (``fakeram7_64x28``). It also sums the pack's kept tokens T, so the
   compactor knows in advance which block is the pack's last.
2. The mask generator walks the segment table and gives each raw chunk its
   16-bit keep mask. It runs ahead of the ingress. X uses the mask of chunk
   c+1 while dY uses that of chunk c.
3. The token compactor drops the padding tokens of each raw beat with a 16-lane
   compaction network and merges the survivors behind the feature's residue.
   Residues live in the residue SRAM (``fakeram_256x128``), word f for X
   feature f and word 64+j for dY feature j. All features of one kind see the
   same masks, so one residue count serves each kind. When a feature reaches
   16 tokens a dense beat leaves. A beat with no residue and all 16 tokens kept
   leaves without any SRAM access.
4. Dense beats pass to the broadcast unit through a one-beat register, or wait
   in a 64-entry queue in words 192 to 255 of the residue SRAM. The SRAM's one
   port serves, in priority order, queue reads, residue reads, residue writes
   and queue writes. The ingress waits while the port is busy or the queue is
   full.
5. At pack end the X residues leave after the pack's last raw dY beat, each
   padded with +0.0, and the dY residues follow. A pack with T = 0 sends one
   all-zero block instead.
6. The broadcast unit sends every dense beat to all partitions on one
   bus-invert coded bus, under credit flow control.
7. Each partition accumulates its 8 x 128 slice and sends each finished column
   to the top on its 128-bit drain link. The drain assembler merges the two
   128-bit side buses into the 256-bit drain port.
8. The APB registers sit at the top. Core registers are owned by ``clk``.

The compactor merges a feature's survivors at one raw beat in two cycles, the
residue read and write, and waits while the dense-beat queue is full, so at
d = 2 the block rate holds up to 75% padding. At d = 4 and 8 the dense-beat
queue takes so much of the residue SRAM's port that the compactor falls behind
that pace once padding is merged, and the engine misses the block rate. The top therefore
accepts d = 2 alone and stops elaboration at any other ``WGE_DEPTH``.

Dense beat order
~~~~~~~~~~~~~~~~

Because the ingress interleaves the X beats of chunk c+1 with the dY beats of
chunk c, and a chunk keeps at most 16 tokens, the dense beats of a pack leave
the compactor in this order: all X beats of block b, then the dY beats of block
b, with the X beats of block b+1 interleaved among them but never ahead of dY
beat 8 of block b. X therefore never leads dY by more than one block. The last
block's X beats leave after the pack's last raw beat and ahead of its dY beats.

Partition link
--------------

Every signal between the top and a partition is registered on both sides.

=================  =====  =====  ================================================
partition port     dir    width  use
=================  =====  =====  ================================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset, active low, registered at the top
``part_id``        in     3      partition index p, tied at the top
``bc_valid``       in     1      broadcast beat
``bc_data``        in     128    four coded 32-bit data segments
``bc_dinv``        in     4      invert line of each data segment
``bc_head``        in     8      coded header
``bc_hinv``        in     1      invert line of the header
``cr_x``           out    1      one pulse for each freed X block slot
``cr_dy``          out    1      one pulse for each freed dY window entry
``dr_rdy``         out    1      one pulse for each drain beat placed in the drain buffer
``dr_pull``        in     1      send the oldest announced drain beat
``dr_valid``       out    1      drain half-beat
``dr_data``        out    128    drain half-beat data, 0 while ``dr_valid`` is 0
``test_mode``      in     1      scan test
``scan_en``        in     1      scan shift
``scan_in``        in     2      scan chain inputs
``scan_out``       out    2      scan chain outputs
=================  =====  =====  ================================================

Broadcast
~~~~~~~~~

A beat's header is ``{kind, index}``. Kind 0 is X: ``index[5:0]`` is the
feature and ``index[6]`` is 1 on every X beat of a pack's last block. Kind 1
is dY: ``index[6:0]`` is the feature. Decoding is an exclusive OR of each
segment with its invert line.

The encoder codes each of the five segments (four data segments of 32 lines
and the 8-line header, each with its invert line) against the lines' present
values. With n data lines, p the present invert line and k the number of data
lines that would change if sent plain, sending plain toggles k + p lines and
sending inverted toggles n - k + (1 - p). The encoder inverts only when that
is strictly fewer. So at most 16 of a data segment's 33 lines and 4 of the
header's 9 lines toggle, and with ``bc_valid`` at most 69 of the bus's 142
lines change per beat. All lines hold their values while no beat is sent,
and reset to 0.

The top sends beats in the dense beat order. A partition keeps the X beats of
features 8p to 8p+7 and every dY beat.

Credits
~~~~~~~

The top holds two credit counters for each partition, reset to 2 X block slots
and 8 dY window entries.

* The X beat of feature 8p (a partition's first row of a block) is sent only
  when partition p has an X credit, and takes one. Its other seven rows follow
  without a check.
* A dY beat is sent only when every partition has a dY credit, and takes one
  from each.
* A partition pulses ``cr_x`` when it has finished reading an X block slot and
  ``cr_dy`` once for each dY window entry that it frees, at most one pulse per
  cycle on each line.

A partition's credits are never more than its free space, so no beat is ever
refused.

Drain link
~~~~~~~~~~

Each partition reads its finished columns, in order 0 to 127, into a drain
buffer of two beats. It pulses ``dr_rdy`` once for each beat that it places
there. The top counts the announced beats of each partition and pulls them in
the drain order. When ``dr_pull`` is 1 in cycle t, the partition drives
``dr_valid`` = 1 in cycles t+2 and t+3, with rows 0 to 3 (row r in bits 32r+31
to 32r) and then rows 4 to 7 of the column. ``dr_data`` is 0 in every other
cycle, so the top joins links with OR gates. Its first register stage joins
each pair of neighbouring partitions (0 and 1, 2 and 3, 4 and 5, 6 and 7), and
the second joins the two pairs of a row into one 128-bit side bus. The north
row (partitions 0 to 3) and the south row (partitions 4 to 7) each have one
side bus. A pair's register lies between its two partitions, so one 128-bit
bus, not two, runs along the spine from each pair. The top pulls at most one beat every
two cycles on each side bus, and only when its drain assembler has room for the
beat.

Partition
---------

Lanes and schedule
~~~~~~~~~~~~~~~~~~

At depth d a block has G = 16/d groups. The partition works on a window of four
columns, j0 = 4w to 4w+3, and lane k takes column j0+k. In a window it runs the
two row halves (rows 0 to 3, then 4 to 7), for each half every group g from 0 to
G-1, and for each group the four rows of the half, one row per cycle. A window
takes 8G cycles, a block 32 windows, which is 4,096/d cycles (2,048 at d = 2).
All four lanes use the same X word in a cycle. Each lane forms the group sum of
its d products, exactly in fixed point, and rounds it once to FP32.

X buffer
~~~~~~~~

Two ``fakeregfile_64x64`` macros hold the X rows. Macro h holds tokens 8h to
8h+7 of every row, so an X beat writes one word into each macro in one cycle.
Each macro holds two blocks, at address {slot, row}, which makes the double
buffer. The lanes read the macro of the current group's token half.

dY window
~~~~~~~~~

The dY beats of the current window and the next are held in eight registers of
128 bits, used in order as a circular buffer. A window starts only when its four
beats are present, so the window changes with no bubble while the broadcast
keeps up.

Accumulator banks
~~~~~~~~~~~~~~~~~

Four ``fakeregfile_128x64`` banks hold the 1,024 entries. A word holds rows 2q
and 2q+1 of one column. Word (column j, row pair q) is in bank (j + q) mod 4 at
address j, row 2q in bits 31 to 0. In every lane cycle the four lanes hit four
different banks, and a drain read of one column reads all four banks at one
address.

Each update reads its entry, adds the group sum and writes the entry back with
a write mask for its half of the word. The same entry comes back every four
cycles (next group, same row), before the previous update's write has landed,
so the operand is taken from the in-flight sum when the entry matches. The
lane's read data passes a 4:1 bank mux and this forwarding mux on its way into
the adder. With the 218 ps macro read this is the partition's critical loop.

Every stall is taken at issue, at a window boundary, so an issued update always
reaches its write-back within six cycles of its read.

The first block of a pack (the first block after reset, or after a block whose
X beats carried the last-block flag) writes its group 0 sums without reading.
No clear is needed.

Drain and its arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~

The drain reads a column once the pack's last block has been fully written.
It uses bank read cycles that the lanes leave free: every cycle while the lanes
are idle, and the group 0 cycles of the next pack's first block, which read
nothing. A lane of the next pack waits at the start of window w until columns
4w to 4w+3 of the previous pack have been read into the drain buffer. This is
the bank-conflict arbitration. It stalls accumulation only under drain
back-pressure.

Clocks, resets and test
-----------------------

Each clock domain has a reset synchronizer of two plain flip-flops with no
asynchronous clear, so the reset asserts and releases on the domain's own clock
edge and every port signal changes only after a clock edge. All registers use a
synchronous reset, so every flip-flop can be a scan flip-flop. The synchronizer
flip-flops are the only unscanned ones. The core reset reaches each partition
through a register at the top and another in the partition.

Clock gates are the kit's ICG cells behind a wrapper. The enable of each gate
includes the synchronized reset and ``scan_en``, so gated registers see the
reset and shift with the rest.

In ``test_mode`` the raw reset pins drive the synchronized resets directly, so
the resets are controllable during capture.

The APB interface reaches the core registers through a four-phase handshake: a
request level synchronized into ``clk`` and an acknowledge level synchronized
back into ``pclk``. The core side serves a request only after it has seen the
request low once since its own reset, and the APB side starts a request only
after it has seen the acknowledge low, so neither reset can replay or lose half
of an access. The core's reset state is synchronized into ``pclk`` and ends a
waiting access with an error.

Scan chains
~~~~~~~~~~~

=============  ================================  ============
chain          registers                         clock
=============  ================================  ============
0 to 15        partition p, chains 2p and 2p+1   ``clk``
16             top, core domain                  ``clk``
17             top, APB domain                   ``pclk``
=============  ================================  ============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Every chain lies in one clock
domain and one level, so no lock-up latch is needed. A partition's chains enter
on its ``scan_in[1:0]`` and leave on its ``scan_out[1:0]``.

Floorplan
---------

Every macro is placed R0, R180, MX or MY. None is rotated by 90 degrees,
because the fins and gates of a FinFET process run in one fixed direction, and
the floorplan check rejects such an orientation.

Partition
~~~~~~~~~

The partition is 130.464 x 87.480 um (core 128.736 x 85.320 um). Its four
banks stand in two facing columns at the west and east core edges, two banks
stacked in each, with their pins toward the central region that holds the
four accumulate pipelines, the bank muxes and the forwarding. The two X
macros sit beside the bank columns on the south edge, next to the link pins,
and the dY window registers lie between the pins and the lanes. All 286
signal pins are on M5 on the LEF's south edge at a 0.192 um pitch. The
outline is sized for 53% final utilization with the 6.2% cell growth from the
scan netlist to the routed block that the first routed partition showed, so
it ends at 52.2% (run record "Partition route 2").

Top
~~~

The residue SRAM is 16.72 um wide and 84 um tall and may not be turned, so
the top's north strip is 90.45 um deep: the SRAM with its halo and a band of
rows. Below it two rows of four partitions lie either side of the spine. With
a core margin m, partitions W wide and H tall, channels c and the strip S, the
die is 2m + 4W + 3c wide and 2m + 2H + c + S tall. A 2:1 outline therefore
needs W - H = (2S - c + 2m) / 4, about 42.8 um, which is why the partition is
wider than tall. Every channel, the spine included, is 11.88 um, under the
12 um limit. North-row partitions are R0 and south-row ones MX, so every
partition pin faces the spine. The broadcast bus, the two drain side buses,
the credits, the clock trunk and scan run along the spine and up the center
channel between the second and third partitions of the north row.

The top's router has no track over a partition, so every net between the
north strip and the spine goes up a channel. Three placement rules keep it
so. The broadcast registers are held at the mouth of the center channel, the
scan chain on ``clk`` walks the strip first and crosses to the spine once, and
the clock tree is built around the partitions.

Power grid and bumps
--------------------

Power bumps lie on a 50 um pitch in both directions over the whole die, VDD
and VSS in a checkerboard centered on the die, so each rail's bumps are
70.7 um apart diagonally. ``flow/rata_wge/bumps/make_bumps.tcl`` writes the
bump map. M8 and M9 carry power only, in straps sized for the checkerboard,
and each bump feeds the M9 straps at several points across its pad. M7 straps
take the supply down to the partitions' M6 supply pins and to the top's own
M5 and M6 straps, and M1 and M2 carry the rails. Each partition has M1 and M2
rails, M5 strap pairs every 2.688 um (56 M5 tracks, placed so that a pair
stands just inside each bank's pin-side halo), M6 straps every 2.7 um, and
extra M5 straps over its register files.

Static drop is linear in current, so the 3% limit at 1.25 times peak power is
2.4% at peak. It is shared as 2.1% at the top and 0.3% in the partition,
because the two levels' drops add.

Timing budgets
--------------

Both levels are timed at SS, 0.63 V, 100 C for setup and FF for hold, with
35 ps of setup and 8 ps of hold uncertainty, 5% on-chip variation early and
late, and 10% on the macros, whose only view is typical.

Every top-to-partition link is registered at both ends. The top's side of the
longest link is a register and up to 450 um of wire repeated every 110 um,
about 300 ps on M6 and 350 ps on M4 at the slow corner. With 50 ps for clock
skew between the levels and 100 ps for detours, the partition's ports get a
budget of 500 ps outside, which leaves 576 ps inside after the uncertainty.
