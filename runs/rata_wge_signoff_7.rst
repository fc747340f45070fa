Top sign-off 7: release 1.1's top with hold from the early views and repeaters on test_mode
===========================================================================================

Flat timing of ``rata_wge_signoff_6``'s top (run ``own_checks_3``) missed
hold by 1.5 ps at SS on the drain link out of ``u_part1`` and read 354.7 ps
of slew at the input buffers behind ``u_part2``'s and ``u_part6``'s
``test_mode``, against 320 ps. This run redid the top from its routing
repair on, with two flow changes (commit ``f91c659``), on the routed
database of ``rata_wge_signoff_6``; every earlier stage's inputs were
unchanged, and ``make`` skipped those stages by their input hashes.

Causes and changes
------------------

*Hold out of the partitions.* The routed ECO (``flow/rata_wge/eco.tcl``)
repaired hold against the partition's late views at the fast corner only.
The late view times clock-to-output late, so through it the path from
``u_part1``'s ``u_drain.dr_data[113]`` into ``u_drain.pair_data[113]`` read
+13.7 ps at SS, where flat timing read -1.5 ps. The partition's early views
(``min_arcs.tcl``), which the top's final timing already read, gave +1.9 ps
at SS. The ECO now reads them for the min analysis and repairs hold at the
slow corner after the fast one::

    Before the ECO: routed, extracted, test controls held
    worst slack min slow 1.928235
    worst slack min fast 1.13487
    ECO hold round 2 (fast): 3 endpoints under 10.0 ps, 3 cells slower, worst hold now 10.0 ps
    ECO hold round 1 (slow): 12 endpoints under 10.0 ps, 12 cells slower, worst hold now 10.2 ps
    ECO swaps: 164 cells touched; {L to SL} 37 {R to L} 49 {R to SL} 2 {SL to R} 1 {L to R} 74 {SL to L} 1
    worst slack max slow 13.161805

The twelve slow-corner swaps are the drain assembler's ``OR2x2`` gates
behind the partitions' ``dr_data`` outputs, L to R (``_22123_`` alone moved
that path from +1.9 to +15.7 ps in a trial session). Setup did not move.

*Slew on test_mode.* One ``BUFx6f_ASAP7_75t_SL`` above ``u_part2`` drove
both ``u_part2``'s and ``u_part6``'s ``test_mode``, whose pins face the
channel between the two rows. Its wire ran about 250 um: east along the
top's strip, down the channel between ``u_part2`` and ``u_part3`` on M3,
and west along the row channel on M4. The ECO's slew step can only swap to
a faster flavour, and this driver was already SL. A new stage
(``flow/rata_wge/repeat.tcl``, after the ECO, before fill) places a
repeater, a copy of the driver, at the point that halves the routed wire of
each net that still brings a partition input over the ECO's 250 ps,
measured along the route, legalizes it with every other cell held and
routes its nets with every other wire held. A first version measured the
halfway point in a straight line and put the repeater beside the pins,
where it would have taken the whole long wire at its own input; that run
was stopped before routing::

    Over 250 ps: u_part1/test_mode at 257.7 ps
    Over 250 ps: u_part2/test_mode at 354.6 ps
    Over 250 ps: u_part5/test_mode at 257.5 ps
    Over 250 ps: u_part6/test_mode at 354.5 ps
    Repeater repeat_0 (BUFx6f_ASAP7_75t_SL) on bctree_140_1_net at (143.0, 141.0) um, 107.5 um of route
      from the driver, 106.7 um to the nearest pin: u_part1/test_mode u_part5/test_mode
    Repeater repeat_1 (BUFx6f_ASAP7_75t_SL) on bctree_140_2_net at (416.7, 141.3) um, 129.6 um of route
      from the driver, 130.5 um to the nearest pin: u_part2/test_mode u_part6/test_mode
    Legalized repeat_0 at (139.54, 140.67) um
    Legalized repeat_1 at (421.31, 141.21) um
    Routing violations after the repeaters: 0

Five nets were routed again (the two split nets, the two new ones, and one
net whose M1 or M2 wire crossed a repeater). On the final database's
extraction, ``test_mode`` reaches the repeaters' inputs with 75 ps and
110 ps and the partitions' pins with 24 ps and 26 ps at SS; the worst
partition input is ``u_part6/dr_pull`` at 217.7 ps.

Run a second time on the same ECO database and extraction, in a scratch
folder at 8 threads, the stage wrote a byte-identical database (sha256
``6226496c...``).

The picture is ``rata_wge_signoff_7.png``, the repeaters in green in the
channels between ``u_part0`` and ``u_part1`` and between ``u_part2`` and
``u_part3``.

==================  ==========  ===============================================
stage               time        result
==================  ==========  ===============================================
route repair        6 s         0 violations (redone: its script's file changed)
ECO extraction      34 s
ECO                 61 s        setup +13.2 ps (SS), hold +10.2 ps (SS) and
                                +10.0 ps (FF)
repeaters           190 s       2 repeaters, 5 nets rerouted, 0 violations
fill to views       294 s       33,154 cells; final timing setup +13.16 ps,
                                hold +10.23 ps (SS) and +10.03 ps (FF)
==================  ==========  ===============================================

Sign-off
--------

``signoff run signoff/rata_wge.toml -j 12 --record`` (signoff 1.6d) at
commit ``f91c659``, 02:52 to 03:21::

    PASS  slack        36 of 36 items passed, 102 s
    PASS  bench        16 of 16 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  lvs          7 of 7 items passed, 580 s
    PASS  ir           2 of 2 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 932 s
    PASS  routing      6 of 6 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1661 s
    PASS  faults       4 of 4 items passed, 82 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rata_wge: 30 passed; not applicable: frozen, antenna, rebuilt, record

==========================  ===================  ===================
figure                      signoff_6            signoff_7
==========================  ===================  ===================
setup, ``func``, SS         +13.162 ps           +13.162 ps
hold, ``func``, SS          +13.748 ps           +21.882 ps
hold, ``func``, FF          +10.030 ps           +10.030 ps
hold, ``shift``, FF         +8.750 ps            +8.750 ps
worst slew (SS)             244.5 ps             244.5 ps
IR drop at peak, VDD        1.872%               1.872%
peak power, TT              427.7 mW             427.7 mW
cells at the top            33,152               33,154
cell area                   4,947.5 um2          4,947.8 um2
wire length                 520,808 um           520,809 um
==========================  ===================  ===================

The drc check, which found the spacing faults that ECO 1's wires routed
against held metal left, found none here.

Flat timing and the other own checks are in run ``own_checks_4``.

Release bars and CI
-------------------

``signoff run signoff/rata_wge.toml --release -j 4 --out
build/signoff_release/rata_wge`` ran on the same database from 03:27 to
04:46, beside the own checks and CI::

    PASS  drc          3 of 3 items passed, 4563 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rata_wge: 31 passed; not applicable: frozen, antenna, rebuilt

The record check compared 20 figures with those that the run above wrote.
The partition's release run of ``wge_part_signoff_9`` stands, since none of
its inputs changed. ``.ci/run`` passed 14 of 14 in a fresh clone of
``ec20222`` with an empty HOME and only the system folders on PATH, in
14 minutes on 6 threads.
