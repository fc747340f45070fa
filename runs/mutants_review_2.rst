Mutants review 2: three draws at each level
===========================================

The top's second draw of mutants read 25 of 30 in run ``mutants_review_1``,
under the 85% bar. Its block-count survivor needed the last dY beat of a
block held back, and no run did that. The top's testbench now has a run,
``stall_sweep``, that stalls the engine at every beat position. It first
sends the ``workload`` pack with the ingress paced to one raw beat in 21
cycles and a hold of 170 cycles at one position of each 192-beat period,
then the eight ``short_packs`` packs at full rate with ``drn_ready`` held
low for 16 cycles before every beat position of a tile, spread over the
eight tiles. It takes the place of the second ``backpressure`` seed, which
keeps the bench at twelve runs, and takes 1.2 s. The runs with full-rate
traffic are now bounded in cycles (two cycles a raw beat, 2,200 a block and
1,288 a pack), ``padded`` holds its measured pack to 2,200 cycles a block,
and both parts of ``stall_sweep`` have bounds of their own.

The partition testbench no longer binds its bank-traffic monitor into the
design, so both benches of the partition now observe the ports alone. The
monitor moved unchanged into ``tb/wge_part_whitebox_tb.sv``, which
instantiates the partition testbench and binds the monitor to the bank
macros, and ``scripts/part_whitebox.sh`` runs it outside sign-off on the
partition testbench's runs. The partition cases gained ``part_cancel``,
whose group sums cancel in pairs and add products 21 to 28 binades below a
large one, with a sixth run of the partition testbench on it (``x_late`` on
partition 4). The RTL, the draws and sign-off were not changed.

Each draw ran with ``signoff run signoff/NAME.toml --only mutants [--seed N]
-j 6``, each with its own ``--out``, on commit ``c7341d2`` with these
changes in the working tree.

======== ======= ================== ================== ============ =======
level    seed    all (bar 85%)      control (bar 70%)  time         verdict
======== ======= ================== ================== ============ =======
rata_wge default 29 of 30 (96.7%)   19 of 20 (95%)     337 s        PASS
rata_wge 2       26 of 30 (86.7%)   17 of 20 (85%)     448 s        PASS
rata_wge 3       29 of 30 (96.7%)   16 of 20 (80%)     381 s        PASS
wge_part default 29 of 30 (96.7%)   19 of 20 (95%)     145 s        PASS
wge_part 2       28 of 30 (93.3%)   18 of 20 (90%)     139 s        PASS
wge_part 3       28 of 30 (93.3%)   19 of 20 (95%)     135 s        PASS
======== ======= ================== ================== ============ =======

At the partition, the top's testbench alone catches 28 of 30 and 18 of 20 in
the default draw, and 27 of 30 and 18 of 20 in the second and third. In the
top's second draw one mutant was set aside and one proved equivalent, in its
third one was set aside, and each of the partition's draws proved one
equivalent.

==================  ==============================  ==============================
draw                before                          after
==================  ==============================  ==============================
rata_wge, seed 2    25 of 30, 17 of 20, FAIL        26 of 30, 17 of 20, PASS
rata_wge, seed 3    29 of 30, 16 of 20, PASS        29 of 30, 16 of 20, PASS
wge_part, default   30 of 30, 20 of 20 (monitor)    29 of 30, 19 of 20
wge_part, seed 2    28 of 30, 19 of 20 (monitor)    28 of 30, 18 of 20
==================  ==============================  ==============================

The seed-3 draw at the top was run once with the committed testbench
before the changes and once after, with the same survivors. Sign-off's
lines for the top's second draw::

    PASS  mutants      2 of 2 items passed, 448 s
    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Mutant 21 of that draw counts a block in every cycle in which the block's
last dY beat waits to be sent, which is exactly one cycle a block while the
ingress keeps ahead of the engine. ``stall_sweep`` stopped on it::

    BENCH FAIL: BLOCKS reads 00000140, expected 00000010 (clk cycle 68244)

Survivors at the top
--------------------

Each reason below was read from the RTL and from the survivor's runs, all of
which printed ``BENCH PASS``.

=======  ==============================================  ====================================================
draw     survivor                                        reason
=======  ==============================================  ====================================================
default  15: bit 5 of a bus-invert encoder's count       Changes only which bus lines are inverted. The
         stuck at 1                                      broadcast's assertion of the toggle bounds and
                                                         ``formal/bus_invert.sby`` catch it.
default  97: ``window_end`` inverted in the new-block    Proved without effect under the top's beat order
         choice, partition 1                             by ``formal/top_sequencer.sby``.
2        1: the reset of partition 1's ``valid_line``    A six-stage shift of ``run``, which its own reset
         never asserted                                  clears. Any reset of the minimum 32 cycles
                                                         empties it, so no legal reset shows the change.
2        13: bit 0 of ``WIDTH - changed`` inverted in    Changes only the bus coding. A copy of the RTL with
         segment 0's encoder                             the same change in every encoder stopped the
                                                         ``workload`` run on the toggle-bound assertion
                                                         (``wge_top_broadcast.v:176``) at 144 ns.
2        18: partition 2's X buffer read enable stuck    Extra reads while the lanes are idle, whose data no
         at 1                                            lane takes.
2        25: the APB reset synchronizer's scan bypass    Acts only with ``test_mode`` at 1. Functional
         stuck off                                       operation, and so the testbench, holds it at 0.
2        93: ``BLOCKS`` bit 31 stuck at 0 (control)      Needs 2^31 blocks.
2        99: the residue port's queue write never        Dense beats wait for the bypass register instead of
         taken (control)                                 the queue. Only the rate changes: ``padded`` took
                                                         2,122 cycles a block against 2,056, within 2,200.
2        109: partition 7's ``in_block`` reset to 1      Lets the first block after a reset start without a
         (control)                                       full X slot. The top sends all X rows of a block
                                                         before its first dY beat and a window needs four
                                                         dY beats, so the slot is full by then.
3        15: ``~invert`` stuck at 1 in segment 3's       Bus coding only, as 13. The same copy test stopped
         inverted-toggle count                           ``workload`` on the assertion at 144 ns.
3        90: the reset of partition 0's drain ``land``   ``land`` follows ``drain_read`` one cycle later,
         never asserted (control)                        and ``drain_read`` is reset, so ``land`` is 0 from
                                                         the second cycle of any reset.
3        97: ``block_end`` stuck at 1 in                 ``in_block`` then follows ``start`` alone. It feeds
         ``~block_end`` of partition 6's ``in_block``    only the new-block choice, and in the middle of a
         (control)                                       block the block's own X slot stays full, so the
                                                         choice starts the same window. The partition's
                                                         seed-2 draw proves this change equivalent.
3        101: the mask generator's ``segment_start``     Clears ``segment_start`` in every idle cycle
         load condition inverted (control)               instead of at a pack load. A pack load comes at
                                                         least two cycles after the generator is idle,
                                                         because it needs the freed table and a new
                                                         descriptor, so the value is 0 either way.
3        102: bit 31 of the ``BLOCKS`` sum stuck at 0    Needs 2^31 blocks.
         (control)
=======  ==============================================  ====================================================

Survivors at the partition
--------------------------

============  ============================================  ====================================================
draw          survivor                                      reason
============  ============================================  ====================================================
default       5: bank 3's read enable held at 1 by          Extra bank reads whose data no output uses. The
              ``lane_read``                                 bank-traffic test stops on it.
default       107: the accumulate pipeline's ``busy``       The drain starts a few cycles early, before the last
              inverted (control)                            window's write-backs to columns 124 to 127 land,
                                                            and reads column 0 first. The bank-traffic test
                                                            stops on it (``drain read of column 0 with 4 lane
                                                            write-backs of the pack still to land``).
2             9 and 101: the reset of the accumulator's     Arm only RTL assertions, which mutants leave out.
              check arming inverted or stuck (one control)
2             12: bank 1's read enable stuck at 1           As 5 of the default draw.
2             102: ``busy`` inverted (control)              As 107 of the default draw.
3             13: the X buffer's upper macro written on     The write lands half a cycle early with the same
              the falling edge                              data and address. The X slot being written is never
                                                            the one being read, so no read sees the difference.
3             18: bit 1 of ``next_window`` inverted         Makes the lanes' wait for the drain stricter in
                                                            windows 0 and 1 of each four and looser in windows
                                                            2 and 3. The stricter wait one window earlier
                                                            already covers the looser one, so the lanes only
                                                            wait longer under drain back-pressure.
3             97: bank 0's read enable stuck at 1           As 5 of the default draw.
              (control)
============  ============================================  ====================================================

Mutants 5, 12, 97, 102 and 107 were caught only by the monitor while it was
part of the partition testbench. The bank-traffic test was built against
sign-off's mutant builds of the three draws and stopped on each of them in
all six runs, and passed with no mutant selected. Mutant 17 of the second
draw (bit 22 of lane 2's shifted operand in the sticky bit) and mutant 8 of
the third (a bit of lane 3's leading-zero count) are now caught by the
``part_cancel`` run, for example::

    pack 2 column 2 row 7 (tile row 15): drained b7a00000, expected b8a80000
    pack 0 column 7 row 1 (tile row 9): drained 3b450000, expected 3b460000

Checks seen to fail
-------------------

================================  ==============================================================
check                             bad input and result
================================  ==============================================================
``stall_sweep`` counters          mutant 21 of the seed-2 draw: ``BLOCKS reads 00000140``
``padded`` rate bound             a copy of the RTL with the top's dY credits reset to 4:
                                  ``the padded pack's rate is over 2200 cycles per block``
full-rate bounds                  copies that pull a drain beat only one cycle in 16, or accept
                                  an ingress beat only one cycle in 16: ``special`` and ``empty``
                                  stopped with ``only 1 of 3 tiles drained within 27888 cycles``
                                  and ``only 2 of 3 tiles drained within 24920 cycles``
paced-ingress bound               the slow ingress copy: ``only 0 of 1 tiles drained within
                                  75672 cycles``
held-drain bound                  the slow drain copy: ``only 7 of 9 tiles drained within 63888
                                  cycles``
``part_cancel``                   mutants 8 and 17 above
bank-traffic test                 bank 3's read enable held at 1 in a copy of the project: 0 of
                                  6 runs passed, ``1 of the 4 banks read columns ... in one
                                  cycle``; the test without its binding: ``lane reads ended in
                                  block 0 window 0``; ``verilator is not on PATH``; ``no file
                                  tb/wge_part_whitebox_tb.sv``
================================  ==============================================================

Sign-off's lock, design, bench and coverage checks pass at both levels with
the changed benches. The top's bench reads 2,054 cycles a block for
``workload``, 2,056 for ``padded`` and 2,068 for ``short_packs``, its twelve
runs take 7.8 s, and coverage is 99.8% of lines and 99.5% of branches (the
partition 99.3% and 99.3%). ``python3 model/gen_cases.py --check`` passes,
and ``scripts/part_whitebox.sh`` passes all six runs.

Not run: gate-level simulation of the new ``stall_sweep`` run (sign-off's
``gatesim``), sign-off's faults check, ``scripts/part_gate_bench.sh`` with
the sixth partition run, and the whole of ``scripts/ci.sh``, which does not
run the bank-traffic test.
