Padded block rate at depths 2 and 8
===================================

Requirement 4 sets a block time of 4,096/d cycles and a bound of 4,400/d with
conflict stalls. The testbench held only dense and lightly padded packs to it,
and only at d = 2, the depth that is built. This run measured packs whose
kept runs alternate with short padding runs, at d = 8 on the RTL before the
depth was restricted, and at d = 2 on release 1.1's RTL.

Setup
-----

The ``padded`` run of the top testbench now ends with the case
``padding_runs``: two streams of three back-to-back packs of 8, 10 and 10
blocks, one with 75% padding and one with 12.5% padding in runs of about 3
tokens between kept runs of 18 to 24, with the ingress at full rate and the
drain always ready. Each stream's rate is taken from the first drain beat of
its first pack to that of its third, over the blocks of the second and third.

The d = 8 build is a copy of the tree at the RTL before the depth check, with
``WGE_DEPTH`` 8 and its cases generated again for that depth, run by
``signoff run --only design,bench`` and the ``padded`` run alone with the
error limit raised so that it reaches every check.

Results
-------

=========================  ===========  ===========  ==================
figure (cycles a block)    d = 8        d = 2        bound (4,400/d)
=========================  ===========  ===========  ==================
``padded`` pack            650          2,056        550 and 2,200
12.5% stream               674          2,059        550 and 2,200
75% stream                 not testable 2,135        2,200
=========================  ===========  ===========  ==================

At d = 8 the run fails::

    BENCH FAIL: the padded pack's rate is over 550 cycles per block (clk cycle 31539)
    BENCH FAIL: padded12: 674 cycles per block, over the bound of 550 (clk cycle 93765)
    BENCH FAIL: padded75: 768 raw beats a block need over 4,096/d cycles at two cycles each,
    so the stream cannot test the rate (clk cycle 93765)

A block of the 12.5% stream needs 219 raw beats, 438 cycles at the
compactor's pace, which fits in the 512 cycles of a block at d = 8, so the
engine should hold the rate there and does not. The dense packs of
``short_packs`` also failed their bound at d = 8. The cause given in the
specification, the dense-beat queue's share of the residue SRAM's port, was
not measured in this run, which reads only the ports. Depth 2 is now the only depth offered, and the top
stops elaboration at any other ``WGE_DEPTH`` (``scripts/test_depth_refused.py``
failed on the earlier RTL: ``verilator elaborated the top at WGE_DEPTH 4``,
and likewise at 8 and with Yosys).

Small packs at 75% padding
--------------------------

Each pack also pays its first chunk's X beats and the residues' flush at the
compactor's pace. With 75% padding in kept runs of 1 to 3 tokens and packs
of two or three blocks, twelve streams generated outside the repository
(seeds 1010 to 1015 with packs of 2, 3 and 2 blocks, seeds 1 to 6 with three
packs of 3 blocks) read 2,138 to 2,203 cycles a block at d = 2 on release
1.1's RTL. One (three 3-block packs, seed 5) went over the bound::

    BENCH FAIL: padded75: 2203 cycles per block, over the bound of 2200 (clk cycle 172934)

The committed case uses packs of 8 to 10 blocks, in which that overhead is
spread as in a long pack, and reads 2,135. The small-pack figure stands as a
known weakness in the verification document and the release notes.

Not done: the compactor and the residue port were not changed, so depths 4
and 8 were not measured after a repair, and d = 4 was not built.
