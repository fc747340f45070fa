Top sign-off 6: release 1.1, a new layout of the top
====================================================

Release 1.1's top RTL (the ``PADDING`` register, ``ID`` version 0x02,
``apb_prdata`` and ``apb_pslverr`` gated by the synchronized APB reset, and
the depth check) was laid out with the committed flow from an empty build
folder, after the partition (``wge_part_signoff_9``), by ``make THREADS=8
views``. No flow script or setting changed from release 1.0.

Layout
------

==================  ==========  ===============================================
stage               time        result
==================  ==========  ===============================================
synthesis           45 s        22,566 cells (release 1.0: 21,854)
floorplan to scan   295 s
placement           166 s       utilization 62.7%
clock tree          150 s       setup +0.7 ps, hold +9.97 ps (FF)
global route        3,053 s     no overflow; 237 hold buffers; setup -23.3 ps
                                (TNS -46.5 ps)
detailed route      3,922 s     0 violations after the router's passes
route repair, ECO   98 s        extracted: setup -40.8 ps before, +13.2 ps
                                after; hold +10.0 ps (FF)
fill to views       253 s
==================  ==========  ===============================================

The stages add up to 7,982 s. Global routing's hold repair left setup
short on the partitions' reset: ``part_rst_n`` drives ``rst_n`` of all
eight partitions through nine buffers, and its register is clocked 327 ps
after the partitions' pins (an estimate at global route read -58.3 ps to
``u_part7/rst_n``). The routed database's timing ECO, which swaps threshold
flavours only and touches no wire, sped up 85 cells in one round, first
those of that path (``place7933``, ``place6397`` and ``place6396`` to SL, the
``wire*`` buffers to L), and slowed 65 for hold::

    Before the ECO: routed, extracted, test controls held
    worst slack max slow -40.771942
    ECO setup round 1: 7 endpoints under 5.0 ps, 85 cells faster, worst setup now 13.6 ps
    ECO hold round 2: 3 endpoints under 10.0 ps, 3 cells slower, worst hold now 10.0 ps
    ECO swaps: 152 cells touched; {L to SL} 37 {R to L} 49 {R to SL} 2 {SL to R} 1 {L to R} 62 {SL to L} 1
    After the ECO: routed, extracted, test controls held
    worst slack max slow 13.161805

Four partition input pins stay above the ECO's own 250 ps slew target
(sign-off's limit is 320 ps, and flat timing checks the pins inside). The
picture is ``rata_wge_release_1_1.png``: 33,152 cells at the top.

Sign-off
--------

``signoff run signoff/rata_wge.toml -j 12 --record`` at commit ``2f62c9c``,
20:48 to 21:19::

    PASS  slack        36 of 36 items passed, 102 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  gatesim      24 of 24 items passed, 431 s
    PASS  lvs          7 of 7 items passed, 540 s
    PASS  ir           2 of 2 items passed, 769 s
    PASS  routing      6 of 6 items passed, 895 s
    PASS  mutants      2 of 2 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  faults       4 of 4 items passed, 86 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rata_wge: 30 passed; not applicable: frozen, antenna, rebuilt, record

==========================  ===================  ===================
figure                      release 1.0          release 1.1
==========================  ===================  ===================
setup, ``func``, SS         +7.659 ps            +13.162 ps
hold, ``func``, FF          +10.021 ps           +10.030 ps
hold, ``shift``, FF         +10.021 ps           +8.750 ps
setup, ``shift``, SS        +3,448.9 ps          +3,451.0 ps
worst slew (SS)             263.3 ps             244.5 ps
IR drop at peak, VDD, VSS   1.872%, 1.870%       1.872%, 1.869%
peak power, TT              427.6 mW             427.7 mW
cell area                   4,860 um2            4,947.5 um2
wire length                 519,706 um           520,808 um
lines, branches covered     99.8%, 99.5%         99.8%, 99.5%
mutants, all and control    29 of 30, 19 of 20   29 of 30, 19 of 20
==========================  ===================  ===================

The worst setup path is now ``u_broadcast.bc_data[67]`` to
``bc_data[84]``, and the worst hold ``rst_n`` to the core reset
synchronizer in ``shift`` at FF. The faults check caught all four planted
faults, among them the ungated ``apb_prdata`` and the padding count of N.
The survivors of the mutant draw are release 1.0's (15 and 97), which the
verification document explains.

Release bars and CI
-------------------

``signoff run --release`` ran on both levels with their own ``--out`` under
``build/signoff_release/``, on the same databases, each with ``-j 4``: the
partition from 21:20 to 21:46 and the top from 21:21 to 22:33, beside the own checks
and CI::

    SIGNOFF PASS wge_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rata_wge: 31 passed; not applicable: frozen, antenna, rebuilt

The top's record check compared 20 figures with those that the run above
wrote, all within its 2%, and the top's drc took 4,350 s at 4 threads.
``.ci/run`` passed in fresh clones with an empty HOME and only the system
folders on PATH, 14 of 14 at ``81f375f`` (the tree of ``2f62c9c``) and 14 of
14 at ``ee00ce3`` (about 17 minutes on 6 threads).
