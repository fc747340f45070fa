Partition rebuild 1: the frozen RTL from a clean synthesis
==========================================================

The partition that the top is built from (``wge_part_route_3``, signed off
in ``wge_part_signoff_1``) was synthesized before two RTL commits that arm
the RTL assertions only after a full-length reset. Those commits touch only
the checks, and sign-off's equivalence and RTL checks compared that
partition's final netlist with the frozen RTL and passed. A clean build
synthesizes the frozen RTL anew, so this run took the partition through the
committed flow from synthesis to sign-off in a scratch build folder, on 4
threads (the Makefile's default is 8, so the databases of a default build may
differ in detail).

Synthesis gives 27,527 cells, against 27,721 in the built partition. The
floorplan then sized its core from that netlist, 0.432 um narrower than the
frozen outline::

    Outline: die 130.032 x 87.480 um (11375.2 um2), core 128.304 x 85.320 um

A partition of that width would move every partition and channel of the top,
so the flow now holds the core at its frozen 128.736 x 85.320 um and stops
when a netlist would need more. A clean synthesis now gets the frozen die of
130.464 x 87.480 um.

Stage times on 4 threads: synthesis 70 s, floorplan to detailed placement
3 min, clock tree 61 s, global route 405 s, detailed route 3,218 s, fill, GDS,
extracted timing and the three views 2.5 min. The extracted timing::

    Cells: 29574, 4100.3 um2 without fill and taps, taps 47.5 um2,
           macros 1591.7 um2, utilization 52.4%
    worst slack max slow 19.7 ps
    worst slack min fast  6.4 ps

The whole ``signoff run`` of ``signoff/wge_part.toml`` on this build, made in
a scratch copy of the repository (so the lock was not compared), gave::

    SIGNOFF PASS wge_part: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults
    setup_slack_ns=0.019703 hold_slack_ns=0.006383 cell_area_um2=4100.3
    utilisation_pct=52.43 power_mw=51.582

=====================  ===================  ===================
partition              built (route 3)      clean rebuild
=====================  ===================  ===================
synthesized cells      27,721               27,527
die                    130.464 x 87.480 um  130.032 x 87.480 um
placed cells           29,487               29,574
cell area              4,094.1 um2          4,100.3 um2
setup, slow            +25.3 ps             +19.7 ps
hold, fast             +7.7 ps              +6.4 ps
sign-off               SIGNOFF PASS         SIGNOFF PASS
=====================  ===================  ===================

The rebuild's hold margin of 6.4 ps is 1.3 ps below the built partition's,
and flat timing found the built partition's hold 5.1 ps worse inside the top
than alone, so a rebuilt partition would keep about 1 ps.

Second rebuild, with the outline held
-------------------------------------

The same clean build with the frozen outline in the flow, on the Makefile's
8 threads (synthesis 61 s, detailed route 1,601 s, about 45 min in all),
reached GDS at the frozen die::

    Outline: die 130.464 x 87.480 um (11413.0 um2), core 128.736 x 85.320 um
    Cells: 29569, 4098.8 um2 without fill and taps, utilization 52.2%
    worst slack max slow 22.9 ps
    worst slack min fast  7.0 ps

Its whole ``signoff run`` (in a scratch copy, so the lock was not compared)
did not pass::

    SIGNOFF FAIL wge_part (not signed off): 25 passed; failed: ir, electrical
    slew/func/SS: 27 pins over; worst lane[0].u_lane.negated_s4[40]$_DFF_P_/SE
        0.3338 ns (at most 0.32)   (12 pins at TT, 24 at FF, the same in shift)
    drop/VDD: 0.30586 % (at most 0.3), drop/VSS: 0.31314 % (at most 0.3),
        2.19 mV at place2896 (118.746, 62.64)

Setup (+22.9 ps), hold (+7.0 ps), drc, lvs, equivalence and the rest pass.
So a clean build of the committed flow does not yet give a signed-off
partition: the scan-enable tree leaves register SE pins up to 13.8 ps over
the slew limit, and the drop near one repeater is 0.013 points over the
partition's share. The partition that the top uses is the signed-off one of
``wge_part_route_3``; the flow's repair margins on scan enable and its grid
near the lanes need to follow before a clean build can replace it.
