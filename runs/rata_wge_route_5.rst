Top routing 5: detoured column nets released to the repairs
============================================================

This run went on from the fourth top's clock tree (``rata_wge_route_4``),
on 8 threads, with one change in global routing. After the first global
route, a broadcast column net whose route is over 1.5 times its pins' span
loses the hold that global placement put on it, so that the slew and
wire-length repair buffers it. On the fourth top, 543 of the 580 column nets
had gone round through a channel and along the spine and brought edges of up
to 766 ps to the partition pins.

The clock-tree stage ran again (its script had changed in a comment only)
and gave the same figures as the fourth top: 85 s, +1.5 ps of setup and
+7.5 ps of hold at the fast corner.

Global routing
--------------

The first pass was the fourth top's: no overflow, 556,917 um of wire,
-18.4 ps of setup before repair. It released 543 column nets and held 37.

* The first slew repair found 29 slew violations and 720 long wires, and put
  1,038 buffers on 721 nets (the fourth top: 256 on 181).
* Setup repair found 59 endpoints and ended at +0.4 ps. Hold repair found
  47 and inserted 46 hold buffers.
* The second slew repair put 541 buffers on 516 long wires, since the
  incremental routes moved the nets of the first repair's buffers.

The stage took 2,458 s (the fourth top: 669 s), nearly all of it in the two
slew repairs, and ended at::

    worst slack max slow  +0.9 ps   (TNS 0)
    worst slack min slow +24.8 ps
    worst slack min fast  +9.3 ps
    cells 5,004.1 um2 (the fourth top: 4,611.7 um2)
    slew: 1 pin over 320 ps, wire8256/A at 1,038.1 ps

``wire8256`` stands in the center channel at (283.2, 161.3) um and is driven
from the spine at (305.8, 95.7) um, 88 um away, over a global route of
547 um.

The column nets now bring their edges to the partition pins within 126 ps at
the slow corner (the slowest pin of each net; the fourth top: up to 766 ps)::

    slew (ps)   0     50    100+
    nets        361   210   9

A separate session timed the partitions' pins on the stage's database, at the
slow corner for setup and the fast corner for hold:

=================================  ============  =================
paths                              worst slack   the fourth top
=================================  ============  =================
top to partitions, setup           -14.7 ps      +5.4 ps
top to partitions, hold            +47.7 ps      +36.4 ps
partitions to top, setup           +396.2 ps     +389.3 ps
partitions to top, hold            +21.3 ps      +43.8 ps
=================================  ============  =================

Two endpoints miss in that session. The worst is ``scan_en`` into
``u_part2``, a shift path, which the flow times in the functional mode with
the test controls free. The stage's own report on the same routes read +0.9 ps
over all endpoints. That session read the database's saved routes afresh,
where the stage timed its own routes in memory; the difference was not
traced further.

Detailed routing
----------------

The router ran its 30 passes in 2 h 10 min (10 h 36 min of CPU, 22.7 GB at
its peak) and left 133 violations::

    pass        0       1      2    3    5    10   15   20   25   29   30
    violations  12,221  1,640  971  309  287  230  194  160  154  135  133

The third top had 16,323 after the first pass, 512 after five and 83 after
thirty. So the start is better and the tail is slower. Of the 134 that
sign-off counts, 118 are wires on M5 and M6 against the partitions' own
obstructions, beside the north partitions along the channels (41 at the
center channel, 34 at the east, 31 at the west) and at the strip's lower edge
(21), and 57 involve a broadcast column net. The repeaters that the repair put
on the released column nets stand in those channels (picture below). Wire
length is 514,478 um with 412,824 vias.

.. image:: rata_wge_route_5.png
   :alt: the top after detailed routing: cells in red, the released column nets' repeaters in the channels beside the north partitions

The flow's final timing (functional SDC with the test controls free, as in
the flow) read -50.6 ps of setup on ``scan_en`` into ``u_part2`` and
``u_part6``, -6.5 ps on ``bc_data[26]`` into ``u_part2``, and +1.3 ps of hold
at the fast corner. 31,482 cells.

Sign-off
--------

``signoff run signoff/rata_wge.toml -j 7 --record`` took 42 min:
SIGNOFF OPEN, 23 passed; open: routing, drc, lvs, slack, electrical and
goals, each listed in ``signoff/pending``.

=====================  =============================  ==============================
check                  this run                       the third top
=====================  =============================  ==============================
setup, func SS         -6.5 ps, 14 endpoints,         -324.0 ps, 19 endpoints,
                       -46.8 ps in all                -1.78 ns in all
hold                   passes, +1.3 ps                -2.1 ps, 1 endpoint
slew                   1 pin, wire8256/A 1.04 ns      4 pins, wire9768/A 710.3 ps
routing violations     134                            87
lvs                    1 short (VSS to three column   2 shorts
                       nets on M7)
drc markers            2 (M7.AUX.3 at (273.3, 188.0)  10
                       um)
ir (VDD / VSS)         1.872% / 1.870%                1.872% / 1.871%
power (TT)             427.5 mW                       427.4 mW
=====================  =============================  ==============================

The setup misses are ``bc_data[26]`` from ``u_broadcast`` into ``u_part2``
(-6.5 ps) and ``u_part6`` (-6.3 ps), and paths inside the broadcast block
from ``bc_data[1]`` to the registers ``bc_data[28]``, ``bc_data[3]`` and
``bc_data[29]`` (-5.7 to -5.3 ps). Shift mode passes setup and hold: the
``scan_en`` paths that the flow's timing reads at -50.6 ps are held at 1 in
the shift SDC, at a 10 ns period, and at 0 in the functional one.

What the next run should take from this
---------------------------------------

* The column nets contend at their ends, beside the partition's edge, and
  their repaired detours crowd the channels, where most of the router's
  violations now stand. A column buffer in the spine, between the north and
  south pins, would shorten the column net to the spine's height and leave
  only the buffer's input to cross a partition; this was not tried.
* ``wire8256`` is the only slew miss, on a route of 547 um for 88 um of
  distance.

Own checks
----------

``scripts/own_checks.sh`` ran on the final databases, started beside the
sign-off run; its flat timing began after the sign-off had finished. Five
of six checks pass: scan shift through the partition's 2 chains and all 18
top chains, the four-state run, the partition's utilization (52.2%) and the
SLVT share (0.17% partition, 0.15% top, 0.17% over the engine's 267,322
cells). Flat timing fails::

    func  slow  setup  -28.1 ps  hold +17.2 ps  slew violations 3
    func  fast  setup +300.7 ps  hold  +1.3 ps  slew violations 3
    shift slow  setup +3478.5 ps hold +28.2 ps  slew violations 3
    shift fast  setup +3688.0 ps hold  +1.3 ps  slew violations 3

The three slew pins are ``wire8256/A`` (1,040 ps at the slow corner), which
sign-off lists too, and the partition's own hold buffer behind the
``bc_data[19]`` pin in ``u_part2`` and ``u_part6`` (758 and 757 ps). That pin
is on a column net, and its edge reaches the partition's first cell too
slowly; the partition's timing view gives the pin no slew limit, so
sign-off's electrical check reads it as clean. Flat setup at the slow corner is worst on
the same path as sign-off's, ``bc_data[26]`` into the partition's register
``bc_data_q[26]`` in ``u_part2`` (-28.1 ps) and ``u_part6`` (-27.8 ps), 21.6 ps
worse than through the view (-6.5 ps); the third path,
``bc_data[1]`` to ``bc_data[28]`` inside the broadcast block, reads the same
-5.7 ps in both.
