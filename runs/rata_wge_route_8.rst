Top route 8: slew repaired with a margin at global route; early views
======================================================================

The seventh top (``rata_wge_route_7``) failed sign-off's electrical check on
24 load pins of ``net7495`` (up to 336.1 ps against 320 ps at the fast
corner), and its flat timing read hold at the slow corner 13 ps tighter than
sign-off's through the partition's views (+1.8 against +15.3 ps). This run
traced both, changed the top's global-route stage, and built the top again
from global routing (the placed and clock-tree databases are the seventh
top's), on 8 threads, 18:38 to 20:27.

Why the slew missed
-------------------

``net7495`` (112 loads, driven by a BUFx24 17 um away) was repaired at
global route against the estimate on its global routes, which read its loads
at 226 ps. Every input pin's slew on the seventh top's global-route database
(the stage's estimate, slow and fast corners loaded) was set against the
same pins on its ECO database timed with sign-off's netlist and SPEF:

==============================================  ==========================
figure                                          value
==============================================  ==========================
``_22980_/B`` (worst): estimate, sign-off FF    226.2 ps, 336.1 ps (1.49)
pins over 200 ps at sign-off: median ratio      1.12 (1,018 pins)
largest ratio                                   1.91
pins over 280 ps at sign-off                    141, each at least 200.5 ps
                                                in the estimate
nets over the estimate's 62% (198 ps) at the    about 40 (26 at 65%,
end of that stage                               67 at 60%)
==============================================  ==========================

The three slew repairs of the stage now keep a 38% margin (``repair_design
-slew_margin 38``), and the third runs whenever an input pin is over 198 ps.
A fanout limit was not taken: 334 signal nets have 24 or more loads, and only
this one missed.

Why the views read hold kindly
------------------------------

``write_timing_model`` writes one table for each clock-to-output arc, from
the latest arrival at the output. Inside the partition alone (final database
and SPEF, slow corner, no derates), ``dr_data[13]`` is reached 300.1 ps after
the clock edge early and 312.2 ps late: the cells' Liberty gives early
analysis smaller input capacitances (``clkbuf_0_clk_regs/Y`` drives 11.5 fF
early and 12.7 fF late), so the early path is faster at every stage. The top
reads that late table for hold too. The seventh top's worst slow hold path
ran from ``u_part6/dr_data[13]`` into ``u_drain.pair_data[397]``: +15.3 ps
through the views, +1.8 ps flat, and +3.8 ps with the early copy below read
by ``read_liberty -min`` (same database and SPEF).

``flow/scripts/min_arcs.tcl`` writes that copy for each view: in the view's
own session it reads each output's latest and earliest arrival, checks the
late table at the port net's load against the latest (within 3 ps), and
moves the table by the difference. Written in this run:

=================  ==================  =====================================
view               tables moved by     late table against the session
                   up to
=================  ==================  =====================================
partition slow     14.0 ps             within 0.471 ps
partition fast     7.0 ps              within 0.475 ps
partition typical  9.8 ps              within 0.472 ps
top slow           279.0 ps            within 2.266 ps
top fast           176.2 ps            within 2.155 ps
top typical        211.6 ps            within 2.190 ps
=================  ==================  =====================================

At the top the gap is larger because some outputs are fed by short and long
paths alike: ``drn_valid`` at 4 fF reads 912 ps late and 654 ps early (slow).
The top's final timing report and its views read the partition's early
copies; the hand-off carries the top's. Sign-off takes one Liberty view a
corner for a macro, so its hold from the partitions' outputs stays the late
view's; flat timing across the hierarchy judges those paths.

The check was first made at every load of each table, by ``set_load``; on
the top the session's timing there differed from the model's entries by up
to 5.4 ps (``drn_valid``), since the model takes the output driver's own
table over the load axis, and the top's scan outputs have a table index of
their own. The top cuts its scan outputs with ``set_false_path``, so the
arrivals are read at the ports, not from path ends.

Stages
------

=====================  ================================  ================================
stage                  route 7                           route 8
=====================  ================================  ================================
global route           2,383 s; 1,020 + 550 + 270        2,789 s; 1,283 + 508 + 265
                       repair buffers, 54 hold           repair buffers, 187 hold
                       buffers; setup +10.1, hold        buffers; setup +9.4, hold +10.9
                       +9.6 ps; no overflow              (slow) and +9.9 ps (fast); no
                                                         overflow
detailed route         3,297 s; 2 violations left        3,017 s; 0 violations after 24
                                                         passes (11,732 after the first)
route repair           1 net rerouted, 0 left            nothing to do
ECO (flavour swaps)    3 swaps; setup +5.7, hold +3.9    77 swaps; setup -4.7 to +7.5 ps,
                                                         hold +1.8 ps (fast)
top cells              31,892                            32,338
=====================  ================================  ================================

The final timing report, with the partition's early views for hold, reads
setup +7.5 ps and hold +8.4 ps at the slow corner (+20.7 ps through the late
views alone), +1.8 ps at the fast one.

Sign-off
--------

``signoff run signoff/rata_wge.toml -j 7 --record``, 20:35 to 21:19, with
the two slew rows taken out of ``signoff/pending`` (an earlier start of the
same run had reported "nothing fails under the pending row ... remove the
row" for both and was stopped)::

    PASS  electrical   13 of 13 items passed, 239 s
    PASS  slack        36 of 36 items passed, 240 s
    PASS  lvs          7 of 7 items passed, 535 s
    PASS  routing      6 of 6 items passed, 944 s
    PASS  ir           2 of 2 items passed, 965 s
    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 2276 s
    OPEN  goals        0 of 1 items passed, 0 s
    figures: ... cell_area_um2=4860 wire_length_um=5.1971e+05 power_mw=427.62 period_ns=1.111 setup_slack_ns=0.007452 hold_slack_ns=0.001805 ...
    SIGNOFF OPEN rata_wge (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The worst slew is 263.3 ps at ``_30700_/A2`` (slow; 257.0 ps fast) against
320 ps. Setup +7.5 ps (``func``, slow corner, ``u_compactor.dy_count[3]`` to
``u_compactor.a_data[17]``), hold +1.8 ps (fast corner,
``u_drain.side_data[236]`` to ``u_drain.side_data[229]/SI``) and +20.7 ps at
the slow corner through the late views (``u_part6/dr_data[118]`` to
``u_drain.pair_data[502]``). IR drop 1.872% on VDD and 1.870% on VSS (at
most 2.1%), 427.62 mW at TT. The open goal is the locked throughput bound,
which is the figure for depth 4 (``signoff/pending``).

Own checks
----------

``scripts/own_checks.sh`` on the final databases, 20:26 to 21:32 (its flat
timing ran after the sign-off run above had written its netlist and
parasitics)::

    == scan_part: pass        (2 chains)
    == scan_top: pass         (18 chains)
    == xcheck: pass           (808 core samples, 91 APB samples, 0 errors)
    == part_floorplan: pass   (utilization 52.2%, target 53%)
    == vt_share: pass         (SLVT 0.17% partition, 0.25% top, 0.18% engine)
    flat_timing: func slow setup 7.5 ps, hold 6.3 ps, hold inside a partition 17.2 ps, unannotated nets 0, untimed register pins 0, slew violations 0
    flat_timing: func fast setup 294.1 ps, hold 1.8 ps, hold inside a partition 3.6 ps, unannotated nets 0, untimed register pins 0, slew violations 0
    flat_timing: shift slow setup 3448.9 ps, hold 6.3 ps, hold inside a partition 17.2 ps, ...
    flat_timing: shift fast setup 3668.9 ps, hold 1.8 ps, hold inside a partition 3.6 ps, ...
    own_checks: 6 passed, 0 failed

Flat setup (+7.5 ps) equals sign-off's through the views. Flat hold at the
slow corner is +6.3 ps, on the path that sign-off reads at +20.7 ps through
the late views (``u_part6/dr_data[118]`` into ``u_drain.pair_data[502]``);
the top's final timing report, which reads the partition's early views for
hold, reads +8.4 ps. At the fast corner all three read +1.8 ps, on a scan
path inside the top.

Repeat in a fresh clone
-----------------------

The committed flow at this run's commit was run again in the fresh clone of
``clean_build_1`` (``make THREADS=8 handoff``, 21:45 to 23:29), whose build
folder held the seventh top's databases up to the clock tree and the same
partition. The partition's six views, late and early, came out byte for
byte the same. The top's global route and detailed route took 2,499 and
3,029 s and gave the same figures at every step (11,732 then 1,276
violations, 0 at the end; setup +9.4 ps at global route, 77 swaps and setup
+7.5 ps at the ECO). The final DEF, netlist and views are the same byte for
byte, the SPEF apart from its ``*DATE`` line and the GDS apart from its
timestamps (records compared one by one). The databases themselves differ:
the clone's global-route database is 8 bytes longer and its detailed-route
database 88 bytes longer; this was not traced further.

The layout picture (``scripts/draw_layout.sh`` on the final database):

.. image:: rata_wge_route_8.png
   :alt: the eighth top after routing: cells in red in the strip, the channels and the spine
