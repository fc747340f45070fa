Own checks 3: release 1.1's databases, flat timing misses
=========================================================

``scripts/own_checks.sh`` ran on the final databases of ``wge_part_signoff_9``
and ``rata_wge_signoff_6`` at commit ``2f62c9c``, in two parts: the checks that
read only the flow's databases and the RTL from 20:49, and the three that
read sign-off's results (``part_gate_bench``, ``combined_ir`` and
``flat_timing``, with ``OWN_CHECKS_ONLY``) after the top's sign-off ended at
21:19. Eight of the nine checks pass::

    == scan_part: pass        scan_shift: wge_part passed, 2 chains
    == scan_top: pass         scan_shift: rata_wge passed, 18 chains
    == xcheck: pass           xcheck: 808 core samples, 91 APB samples, 0 errors
    == part_gate_bench: pass
    == part_floorplan: pass
    == top_floorplan: pass      pass  outline 559.656 x 279.450 um, aspect 2.0027, 2:1 within 1%
    == combined_ir: pass
    VDD: pass  combined 18.65 mV, 2.664% of 0.7 V (at most 3.0%) at u_part6/u_xbuf.u_low.u_macro (312.344, 73.536)
    VSS: pass  combined 18.47 mV, 2.638% of 0.7 V (at most 3.0%) at u_part5/u_xbuf.u_low.u_macro (169.976, 73.536)
    == vt_share: pass
    == flat_timing: FAIL

Flat timing
-----------

::

    flat_timing: func slow setup 13.2 ps, hold -1.5 ps, hold inside a partition 17.3 ps, unannotated nets 0,
    untimed register pins 0, slew violations 2 (worst 354.68 ps at u_part2/input289/A)
    flat_timing: func fast setup 291.6 ps, hold 0.6 ps, hold inside a partition 3.6 ps, ..., slew violations 2
    flat_timing: shift slow setup 3451.0 ps, hold -1.5 ps, hold inside a partition 17.3 ps, ..., slew violations 2
    flat_timing: shift fast setup 3675.5 ps, hold 2.3 ps, hold inside a partition 3.6 ps, ..., slew violations 2
    flat_timing: FAILED

The hold miss is on the drain link, from ``u_part1``'s ``u_drain.dr_data[113]``
through its output buffer and the top's ``OR2x2`` ``_22123_`` to
``u_drain.pair_data[113]`` at SS: arrival 588.4 ps against 589.9 ps required
(-1.2 ps to ``pair_data[1]``). Sign-off times the same path through the
partition's timing view and reads +13.7 ps, the top's worst hold at SS. The
top's timing ECO repairs hold to +10 ps against the views, so a path whose
flat figure is 15 ps below the view's is left short. In release 1.0 flat
timing read +6.3 ps here.

Both slew violations are on ``test_mode``: 354.7 ps at SS and 337.9 ps at FF
on the input buffer ``input289`` of ``u_part2`` and of ``u_part6``, against
320 ps. One ``BUFx6f_ASAP7_75t_SL`` (``bctree_140_2``) drives both pins, a
partition of the north row and one of the south row. The ECO's slew step held
partition inputs to 250 ps where it could, but this driver is already the
fastest flavour, and the step changes flavours only.

The miss stands in ``signoff/pending`` under the key ``flat_timing``. It
needs a timing ECO of the routed top that can resize or add buffers: a
stronger driver, or one for each partition, on ``test_mode``, and a hold
target for paths out of the partitions that allows for the 15 ps between
the view and flat timing. Neither was made in this build.

Other figures
-------------

==================================  ====================================================
check                               result
==================================  ====================================================
scan shift                          partition 2 chains (2,129 and 2,130 flip-flops),
                                    top 18 chains, chain 16 4,953 flip-flops (4,907 in
                                    release 1.0, the ``PADDING`` registers added),
                                    chain 17 44
vt_share                            0.17% partition, 0.57% top, 0.22% engine (589 SLVT of
                                    268,992 cells)
combined IR at 1.25 times peak      2.664% VDD, 2.638% VSS (estimate)
==================================  ====================================================
