Top routing 3: the top rebuilt on the signed-off partition
==========================================================

This run rebuilt the top from synthesis on the partition of
``wge_part_signoff_3`` (the clean build at the frozen outline, SIGNOFF PASS).
So every stage of both levels now matches the committed flow files. The top
flow had these changes from ``rata_wge_route_2``, each for a cause found in
that run:

* **M7 over the partitions.** The global router gives its top layer the
  macro obstructions of the layer below. With M7 as the top layer it found
  no track over any partition, although a partition obstructs only M1 to
  M6. M8 now enters the router's range under an obstruction over the whole
  die. M8 carries no signal, and the obstruction is removed before the
  database is saved. A one-pass trial on the first top's clock-tree
  database gave M7 1.98 million track edges in place of 1.62 million, and
  9,145 of overflow in place of 14,016 (M3 fell from 5,874 to 592).
* **Closed bands.** The floorplan obstructs M1 to M5 over each partition's
  outline except the 1.5 um pin strip. Before, only M5 and M6 were closed.
  The first top's violations stood in the open band between a partition's
  die and core edges.
* **A second slew repair** on the final global routes. The first top's
  stage had ended with 25 pins over the slew limit, up to 960 ps.
* **Detailed routing stops after 30 passes.** The first top spent 39 passes
  on its last short.
* **Shift-mode hold repaired in the flow.** The functional SDC leaves
  ``scan_in`` and the reset inputs free in the flow and times them from the
  mean clock arrival, as shift mode does. Chain 17's scan ports are timed on
  pclk, so the listed crossing from ``u_apb.pslverr`` to ``scan_out`` is
  gone (the crossings check passed without it, in a run of its own on the
  first top).
* **15 ps more hold margin at the partitions' clock pins** during hold
  repair, where flat timing had read 11.4 ps of miss that the views did not
  show. A first try with a 25 ps margin on every endpoint stopped the
  clock-tree stage: it inserted 6,828 hold buffers, mostly on the scan
  chains, and then hit the buffer limit (RSZ-0060).

All stages ran on 8 threads.

Clock tree and global routing
-----------------------------

The clock-tree stage took 97 s. It inserted 4,331 hold buffers on 2,478
endpoints, against 2,356 in the first top. Most of the rise comes from the
partition margin: with placement parasitics, paths into the partitions look
shorter than they are routed. On the global routes, the worst hold into any
partition was +67.5 ps at the fast corner (below). So the margin belongs at
the global-routing stage only.

Global routing took 3,544 s in all. The first pass took 14 min 4 s and left
227 of overflow (first top: 361), still at the foot of the center channel::

    M2     2013297   219879   10.92%   1 / 0 /   9
    M4     1878633   156198    8.31%   1 / 0 /   8
    M6     1196873    81783    6.83%   1 / 0 / 210
    M7     1506627    41878    2.78%   0 / 0 /   0
    Total 10823333   789695    7.30%   3 / 0 / 227

.. image:: rata_wge_route_3_global.png
   :alt: top after global routing: cells in red, overflow in orange at the foot of the center channel

Repair on the routes:

* The first slew repair found 124 slew violations and put 822 buffers on
  489 nets.
* Setup repair found 117 endpoints and stopped at -212.5 ps.
* Hold repair left the fast corner at +2.6 ps. It fell short of its 10 ps
  margin (RSZ-0064).
* The second slew repair found 12 slew violations and added 378 buffers on
  307 nets.

The stage ended at::

    worst slack max slow -199.6 ps   (TNS -552.9 ps)
    worst slack min slow    7.2 ps
    worst slack min fast    2.6 ps
    max slew: 2 pins over 320 ps (wire9204/A 746.6 ps, wire9768/A 722.3 ps)

The first top had ended the stage at -30.6 ps of setup, with 25 pins over
the slew limit.

What limits setup
-----------------

A separate session read the stage's database with its global routes and
timed the partitions' pins (slow corner for setup, fast for hold):

=================================  ============  =========================
paths                              worst slack   endpoints below 0
=================================  ============  =========================
top to partitions, setup           -234.6 ps     9 of 1,176
top to partitions, hold            +67.5 ps      0
partitions to top, setup           +154.4 ps     0 of 540
partitions to top, hold            +10.7 ps      0
=================================  ============  =========================

Only nine broadcast endpoints miss. They run from ``u_broadcast`` to the
east partitions: ``u_part3`` and ``u_part7`` at -234 ps, ``u_part2`` and
``u_part6`` at -103 ps. On the worst path, ``bc_data[126]`` to ``u_part3``,
the register is clocked at 551 ps. Its data then passes 12 repeaters and
reaches the partition's pin at 1,626 ps. The repeaters stand here, in order
from the register at (279.5, 188.2) um::

    place7164 (279.4, 118.0)  max_length14463 (275.6, 98.0)
    wire14462 (276.0, 17.0)   wire15257 (278.4, 3.2)
    wire14461 (420.6, 3.8)    wire14460 (418.4, 54.0)
    wire15249 (418.4, 25.9)   wire15248 (281.7, 6.2)
    wire15247 (282.5, 49.4)   wire9036 (354.1, 96.4)
    wire15209 (366.8, 96.7)   wire9035 (452.7, 96.9)  ->  pin (520.3, 100.7)

The chain runs down the center channel to the die's south margin, east
along it and back, and only then into the spine. No row lies over a
partition. So a repeater that the repairs put on a straight route over one
is legalized into the nearest free row, which here is the south margin.
Three passes of repair each added repeaters, and the chain crosses itself.

Two further causes stand:

* The register tree's clock runs through ten delay buffers (about 250 ps)
  that the tree builder put in to balance the top's registers against the
  partitions' internal latency. A broadcast register is therefore clocked
  at 551 ps, while the edge reaches ``u_part3``'s clock pin at 266 ps. The
  partitions' outputs to
  the top have at least +154 ps, and hold into the partitions +67 ps. So
  about 100 ps of that delay could move to the broadcast side.
* The repeaters on the broadcast nets need a planned tree in the center
  channel and the spine, placed before global routing and held from the
  repairs.

Neither was tried in this run.

Detailed routing
----------------

The router ran its 30 passes in 2 h 28 min (9 h 30 min of CPU, 22.1 GB at
its peak) and left 83 violations::

    pass        0      5     10    15    20    25    29    30
    violations  16,323 512   291   194   192   136   114   83

The first top had 14,486 after the first pass, 311 after five and 99 after
fifteen. So this run converged more slowly. At the 10th pass, 205 of the
291 violations involved the floorplan's obstructions. Most lay along the
center channel at x = 260 to 300 um, and 20 where the west channel meets the
spine, on M2 to M6. Many were wires in the band that the floorplan had just
closed, against the partition's core edge. Closing the band on M1 to M4 did not keep the router
out of it, and it left fewer tracks at the channel's edges. The next run
should open M1 to M4 again.

Wire length is 458,719 um with 433,940 vias.

.. image:: rata_wge_route_3.png
   :alt: routed top, cells in red in the north strip, the spine and the channels

Extracted timing of the final database
--------------------------------------

::

    Cells: 30676, 4628.2 um2 without fill and taps, taps 269.1 um2,
           macros 92796.2 um2, utilization 63.2%
    worst slack max slow -324.0 ps   (TNS -2,130.9 ps)
    worst slack min slow   12.7 ps
    worst slack min fast   -2.1 ps

The worst path is the one above, now routed. It launches at 557.3 ps and
reaches ``u_part3/bc_data[126]`` at 1,728.5 ps through the same twelve
repeaters. Four of the segments take 139 to 193 ps each::

     1   13.8   31.3  145.7 1109.2 v wire14461/Y (BUFx12f_ASAP7_75t_R)
     1   10.1   31.7  192.5 1388.2 v wire15248/Y (BUFx12f_ASAP7_75t_R)
     1    4.4   21.7  139.2 1575.1 v wire9036/Y (BUFx16f_ASAP7_75t_R)
                57.9   17.3 1728.5 v u_part3/bc_data[126] (wge_part)

Sign-off
--------

``signoff run signoff/rata_wge.toml -j 7 --record`` on the final database
took 39 min (drc on 314 of the die's 1,568 windows, as the command draws
them)::

    SIGNOFF FAIL rata_wge (not signed off): 23 passed; failed: drc, lvs;
    open: routing, slack, electrical, goals

=============  ======================================  ======================================
check          first top (``rata_wge_route_2``)        this run
=============  ======================================  ======================================
setup, SS      -209.9 ps, 25 endpoints                 -324.0 ps, 19 endpoints (TT -12.0 ps)
hold, func FF  -3.0 ps, 7 endpoints                    -2.1 ps, 1 endpoint
hold, shift    -71.3 (SS) to -91.4 ps (FF)             -2.1 ps (FF, the same endpoint)
slew           40 pins over 320 ps, worst 1,556 ps     4 pins over, worst 710.3 ps
routing        1 short                                 87 violations (55 shorts)
lvs            pass                                    2 shorts to supplies
drc            0 in the drawn windows                  10 in the drawn windows
ir             1.872% VDD, 1.870% VSS                  1.872% VDD, 1.871% VSS (limit 2.1%)
power, TT      427.3 mW                                427.4 mW
clocks         port skew 20.6 ps, slew 23.2 ps         port skew 21.1 ps (SS), slew 30.2 ps (TT)
crossings      196 crossings without an entry          pass
structure      33 unread inputs not listed             pass
levels         partition report out of date            pass
=============  ======================================  ======================================

Equivalence, RTL, gate simulation, bench, coverage, mutants, placement,
grid, macros, corners, parasitics, SDC, constrained and exceptions pass.
The only hold miss left is on the top's own scan chain, from
``u_drain.side_data[160]`` to ``side_data[176]/SI``, by 2.1 ps. The
drc, lvs and routing misses are the router's violations. Each miss has a
row in ``signoff/pending``.

Own checks
----------

``scripts/own_checks.sh`` ran as one script for the first time, on this
run's final databases, beside the sign-off run (flat timing last, once
sign-off had exported its netlists and parasitics)::

    scan_part     pass   chains 0 and 1: 2,129 and 2,130 cycles
    scan_top      pass   all 18 chains (16 partition chains, 4,907 flops on
                         clk, 44 on pclk)
    xcheck        pass   808 core and 91 APB samples, 0 errors
    part_floorplan pass  utilization 52.2% (fill left out), target 53%
    vt_share      pass   SLVT 0.17% partition, 0.15% top, 0.17% engine
    flat_timing   FAIL   func slow setup -335.4 ps; func and shift fast hold
                         -2.1 ps; hold inside a partition +2.5 ps (fast)
    own_checks: 5 passed, 1 failed

Flat setup is 11.4 ps worse than sign-off's through the partition's views.
The only flat hold miss is sign-off's, ``u_drain.side_data[160]`` to
``side_data[176]``; no path into a partition misses hold any more (the first
top read -11.4 ps from ``part_rst_n`` into ``u_part2``).

Next
----

* Open M1 to M4 in the partitions' die-core bands again, and keep the M7
  opening.
* Plan the broadcast's repeaters in the center channel and the spine before
  global routing, and hold them from the repairs. Move about 100 ps of the
  register tree's delay chain to the broadcast side (the partitions' outputs
  have +154 ps to spare, hold into the partitions +67 ps).
* Add the partition hold margin at global routing only, not at the clock
  tree (4,331 hold buffers there, against 2,356).
* An ECO stage that keeps the routed wires: a trial on the partition
  cleared the global-route guides of every untouched net before
  ``detailed_route``. The router then kept the existing wires (170,420 um
  routed) and rerouted only the 40 nets of 20 resized buffers. Its first
  pass still walked the whole die (9 min on 3 threads), left 312
  violations (96 after the second), and stopped in the third pass on
  DRT-1231 (a pin without an access point). The trial is not part of the
  flow.
