Mutants review 1: a second draw of mutants at both levels
=========================================================

After release 1.0, sign-off's mutant check ran once more at each level with
another draw, ``signoff run signoff/NAME.toml --only mutants --seed 2 -j 7``
(each with its own ``--out``), on the working build at commit ``77cd7e0``,
whose RTL and testbenches are those of release 1.0. The runs used the
committed testbenches unchanged. Nothing was changed after them.

==========  ==========================  ==========================  =========
level       all (bar 85%)               control (bar 70%)           verdict
==========  ==========================  ==========================  =========
wge_part    28 of 30 (93.3%); 27 of 30  19 of 20 (95%), 1 proved    PASS
            (90%) by the top's          equivalent
            testbench alone
rata_wge    24 of 30 (80%), 1 set       17 of 20 (85%), 1 proved    FAIL
            aside and redrawn           equivalent
==========  ==========================  ==========================  =========

Sign-off's lines::

    FAIL  mutants      1 of 2 items passed, 431 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  mutants      2 of 2 items passed, 120 s        (wge_part)

The default draw, which sign-off judges and which release 1.0 passed, caught
29 of 30 and 19 of 20 at the top. This second draw shows that the top's
testbench would miss the bar on another sample of mutants: the margin of
the default draw is not general.

Survivors at the top
--------------------

Each survivor below was read in the RTL and in its last run's log. The
column "reading" is reasoning from the RTL only: no survivor was simulated
further, and none was proved equivalent.

======  =================================================  ==================================================
number  change                                             reading
======  =================================================  ==================================================
1       ``u_part1.u_sequencer``: the reset of              The pipe of read-valid bits is not cleared by
        ``valid_line`` never asserted                      reset; during reset it shifts in the idle ``run``
                                                           and is clear after six cycles, within the
                                                           minimum reset length. Likely unobservable.
11      ``u_descriptor``: bit 9 of ``length`` stuck at 0   A test gap. The only overflow case of
        in the overflow sum ``reach``                      ``desc_errors`` has a length of 4,100, whose bit 9
                                                           is 0. An overflowing segment with a length of 512
                                                           to 1,023 (bit 9 set) would set ``ERROR.overflow``
                                                           only in the correct design.
13      bus-invert encoder of segment 0: bit 0 of its      Changes which broadcast lines are inverted, not
        inverted-toggle count inverted                     the decoded data; like survivor 15 of the default
                                                           draw, only the bus itself shows it.
18      ``u_part2.u_xbuf.u_low``: the X buffer's read      Extra reads of a register file whose data is
        enable stuck at 1                                  not used; power only.
21      ``u_broadcast.block_sent``: ``beat_send &          The block count in ``BLOCKS`` read right in the
        beat_kind`` inverted                               mutant's runs ("PACKS 7, BLOCKS 16 ... as
                                                           expected"). Why it still counts right was not
                                                           found.
25      ``u_apb_reset``: in test mode the synchronizer's   Only with ``test_mode`` at 1. The testbench runs
        bypass stuck deasserted                            functional operation, where it must be 0.
93      ``BLOCKS`` bit 31 stuck at 0 (control)             Needs 2^31 blocks.
99      ``u_residue_port``: the queue write never taken    Dense beats then wait for the bypass instead of
        (control)                                          queueing; the data stays right. Run again by
                                                           hand on sign-off's mutant build: ``padded`` took
                                                           2,122 cycles a block against the design's 2,056,
                                                           and ``workload`` 2,054 in both, all within the
                                                           specified 2,200.
109     ``u_part7.u_sequencer``: ``in_block`` reset to 1   Like survivor 97 of the default draw, a change
        (control)                                          of the new-block choice that the top's beat
                                                           order may hide; not proved here.
======  =================================================  ==================================================

The same runs by hand with mutant 0, which sign-off counts as caught, both
stopped with ``BENCH FAIL``, which shows that the runs by hand select the
mutant.

Survivors in the partition (both testbenches): 9 and 101, which change the
reset of the accumulator's check-arming logic (an assertion's enable), and
17, bit 22 of the FP32 adder's shifted-out significand in lane 2, which
decides the sticky bit only for one alignment.

Follow-up: a case for survivor 11
---------------------------------

``desc_errors`` gained one pack (commit ``db9cd25``): 16 kept tokens, 3,580
padding tokens, then a padding segment of 700 tokens (bit 9 set) with
``last``, which overflows and is cut to 500. The model expects
``ERROR.overflow`` alone. On this draw's mutant build, run by hand, the
design passed ``desc_errors`` (153,186 cycles, against 103,276 before) and
mutant 11 stopped it::

    BENCH FAIL: ERROR reads 00000000, expected 00000004 (clk cycle 71313)

Sign-off then ran in full at both levels on ``db9cd25`` (runs
``wge_part_signoff_8`` and ``rata_wge_signoff_5``): SIGNOFF PASS, 30 and 31
passed, with every figure as before, and the default draws unchanged (30 of
30 and 20 of 20, 29 of 30 and 19 of 20). The two own checks that read
sign-off's results (combined IR, flat timing) and ``make handoff`` ran
again and passed with the same figures. The second draw, run again:

==========  ===========================  ===========================
draw        before the case              after the case
==========  ===========================  ===========================
all         24 of 30 (80%), FAIL         25 of 30 (83.3%), FAIL
control     17 of 20 (85%)               17 of 20 (85%)
==========  ===========================  ===========================

Survivors 1, 13, 18, 21, 25, 93, 99 and 109 remain. Survivor 21 counts one
block per stretch of cycles in which ``dy_feature`` is 127 and no dY beat is
sent. That equals the true count in every run, so a run would have to hold
the last dY beat of a block for more than one cycle to show it, which no
port controls directly. This was reasoned from the RTL and not simulated.
Survivors 1 and 109 were not examined further.

Release 1.0 keeps the old case, and its sign-off stands on the default
draw. The layout and the hand-off set did not change.
