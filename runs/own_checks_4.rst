Own checks 4: release 1.1's databases, every check passes
=========================================================

``scripts/own_checks.sh`` ran on the final databases of ``wge_part_signoff_9``
(the partition, unchanged) and ``rata_wge_signoff_7`` (the top, commit
``f91c659``). The checks that read the top's database alone (``scan_top``,
``top_floorplan``, ``vt_share``) ran from 02:52 beside the top's sign-off,
and the two that read its results (``flat_timing``, ``combined_ir``) after
it ended at 03:21, each part with ``OWN_CHECKS_ONLY``. The partition's checks
(``scan_part``, ``xcheck``, ``part_gate_bench``, ``part_floorplan``) read
inputs that did not change since run ``own_checks_3`` (their logs record the
inputs' digests), and were not run again. All nine pass::

    == scan_top: pass         scan_shift: rata_wge passed, 18 chains
    == top_floorplan: pass      pass  outline 559.656 x 279.450 um, aspect 2.0027, 2:1 within 1%
    == vt_share: pass
    vt_share: pass  rata_wge: 191 SLVT of 33154 cells, 0.58% (limit below 32%)
    vt_share: pass  engine (8 x wge_part + rata_wge): 591 SLVT of 268994 cells, 0.22% (limit below 32%)
    == combined_ir: pass
    VDD: pass  combined 18.65 mV, 2.664% of 0.7 V (at most 3.0%) at u_part6/u_xbuf.u_low.u_macro (312.344, 73.536)
    VSS: pass  combined 18.47 mV, 2.638% of 0.7 V (at most 3.0%) at u_part5/u_xbuf.u_low.u_macro (169.976, 73.536)
    == flat_timing: pass

Chain 16 at the top still holds 4,953 flip-flops and shifts in exactly 4,953
cycles; the repeaters sit on ``test_mode``, which no chain passes.

Flat timing
-----------

::

    flat_timing: func slow setup 13.2 ps, hold 3.8 ps, hold inside a partition 17.3 ps, unannotated nets 0,
    untimed register pins 0, slew violations 0
    flat_timing: func fast setup 291.6 ps, hold 0.6 ps, hold inside a partition 3.6 ps, ..., slew violations 0
    flat_timing: shift slow setup 3451.0 ps, hold 6.9 ps, hold inside a partition 17.3 ps, ..., slew violations 0
    flat_timing: shift fast setup 3675.5 ps, hold 2.3 ps, hold inside a partition 3.6 ps, ..., slew violations 0
    flat_timing: passed

Against ``own_checks_3``: the slow corner's hold on the drain link out of the
partitions went from -1.5 ps to +6.9 ps (``u_part1``'s ``dr_data[67]`` into
``u_drain.pair_data[67]``), and no pin is over the slew limit. The worst hold
at SS in ``func`` is now +3.8 ps, and at FF +0.6 ps, both from the port
``drn_ready`` into ``u_drain.drn_valid``, a path that the ECO did not touch
(FF read +0.6 ps in ``own_checks_3`` too). Sign-off reads it as +11.1 ps at
FF. The port's budget counts from the mean clock arrival at the block's
registers (the sign-off installation's ``at_mean_arrival``); the flat session
counts the partitions' registers among them, whose arrival is earlier than
the top's, and so times the port's hold from an earlier reference. It is the
thinnest hold margin in flat timing, and it is listed as a weakness.
