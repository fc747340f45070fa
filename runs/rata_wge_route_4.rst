Top routing 4: broadcast trees in the strip
===========================================

This run rebuilt the top from its floorplan on the partition of
``wge_part_signoff_3``, with three changes from ``rata_wge_route_3``, each
for a cause read in that run. It ran on 8 threads, through global routing and
three passes of detailed routing, and was then stopped for
``rata_wge_route_5`` (below).

* **Broadcast trees planned in the strip.** On the third top,
  ``bc_data[126]`` to ``u_part3`` missed setup by 234.6 ps on the global
  routes. Its repeaters stood along a route down the center channel, east
  along the die's south edge, back, and only then into the spine. The spine's
  rows were not full: a count on that database found 865 um2 of cells in
  4,316 um2 of spine rows (20%). The repeaters follow the detour, which
  started where the spine's foot at the center channel overflowed (227 after
  the first global-routing pass, 210 of it on M6). Global placement now
  gives each net that reaches four or more partitions one buffer
  (``BUFx6f_ASAP7_75t_R``) for each column of partitions. The buffer stands in
  the strip's lowest rows, straight above the column's pins, and drives the
  north and south pins. Its net is held from the repairs. Only the trunk from
  the register to the four column buffers runs east and west, in the strip.
  The stage planned 145 nets (the 142 broadcast registers' nets,
  ``part_rst_n``, ``scan_en`` and ``test_mode``) with 580 column buffers.
  On the placed database, ``bc_data[126]`` runs as planned::

      u_broadcast.bc_data[126] (287.6, 190.0)
        wire8177 (335.1, 188.9) -> place6285 (422.1, 188.7) -> bctree_29_3 (520.1, 188.3) -> u_part3, u_part7
                                -> bctree_29_2 (377.8, 188.3) -> u_part2, u_part6
        place6284 (286.6, 188.8) -> place6283 (226.5, 189.8) -> wire7856 (156.6, 189.2)
                                -> bctree_29_0 (93.1, 188.3) -> u_part0, u_part4
                                -> bctree_29_1 (235.4, 188.3) -> u_part1, u_part5

* **M1 to M4 open again** in the band between a partition's die and core
  edges. Only M5 (outside the 1.5 um pin strip) and M6 are closed over the
  partitions, as in the first top.
* **The partition hold margin at global routing only.** The clock-tree stage
  repairs hold with the plain 10 ps margin.

Placement and clock tree
------------------------

Detailed placement ended at 24,759 cells with no negative setup slack. The clock-tree stage took 88 s and inserted 4,406 hold
buffers for 2,340 endpoints (the third top: 4,331 with the partition margin).
So the margin was not what raised the count from the first top's 2,356. The
worst endpoints before the repair were the top's own data paths
(``u_descriptor.data_q[16]``, -79.3 ps) and scan inputs, under a hold skew of
257.8 ps at the slow corner between the partitions' clock pins and the top's
registers. The stage ended at +1.5 ps of setup and +7.5 ps of hold at the
fast corner.

Global routing
--------------

The stage took 669 s (the third top: 3,544 s). The first pass left no
overflow (the third top: 227)::

    M2     2091504   268998  12.86%   0 / 0 / 0
    M3     2491370   226884   9.11%   0 / 0 / 0
    M4     1940922   184901   9.53%   0 / 0 / 0
    M6     1196873    75153   6.28%   0 / 0 / 0
    M7     1506627    44209   2.93%   0 / 0 / 0
    Total 11050471   874055   7.91%   0 / 0 / 0

Wire length after the first pass was 556,917 um. Repair on the routes:

* The first slew repair found 29 slew violations and 179 long wires, and put
  256 buffers on 181 nets (the third top: 822 on 489).
* Setup repair found 58 endpoints. Hold repair found 113 and inserted 112
  hold buffers.
* The second slew repair put 59 buffers on 59 long wires.

The stage ended at::

    worst slack max slow  +0.2 ps   (TNS 0)
    worst slack min slow +29.1 ps
    worst slack min fast  +9.9 ps
    no slew, capacitance or fanout violation

.. image:: rata_wge_route_4_global.png
   :alt: top after global routing: cells in red, the column buffers a thin line along the strip's lowest rows

A separate session timed the partitions' pins on the stage's database, at the
slow corner for setup and the fast corner for hold:

=================================  ============  =========================
paths                              worst slack   the third top
=================================  ============  =========================
top to partitions, setup           +5.4 ps       -234.6 ps
top to partitions, hold            +36.4 ps      +67.5 ps
partitions to top, setup           +389.3 ps     +154.4 ps
partitions to top, hold            +43.8 ps      +10.7 ps
=================================  ============  =========================

The worst path into a partition is now ``scan_en`` to ``u_part6`` (a shift
path, which the flow times in the functional mode with the test controls
free).

The column nets
---------------

The same session read the routes of the 580 column nets. 543 of them do not
run straight over the north partition on M7. They run in the strip to a
channel, down it on M3, and back along the spine on M2. Held from the
repairs, they carried slow edges to the partition pins (slow corner, the
slowest pin of each net)::

    slew (ps)   50   100  150  200  250  300  350  400  450  500  550+
    nets        33   34   75   92   86   109  68   47   13   9    14

The worst was 766.0 ps at ``u_part2/bc_data[56]``. A partition's timing view
sets no slew limit on its pins, so neither the stage's check nor sign-off's
electrical check flags them; the cells behind the pins see them.

Trial global routes on the stage's clock-tree database (first pass only, 3
threads) looked for the cause:

=============================================  =====================
trial                                          column nets sent round
=============================================  =====================
as in the flow                                 543 of 580
M7 without its 15% derating                    419
every M7 strap over the partitions removed     541
the column nets routed alone                   473
three of them routed alone                     0 of 3
=============================================  =====================

So M7's tracks over the partitions are not what the nets lack. They contend
with one another at their ends, where each must change layer beside the
partition's edge. The cause there was not found in this run. A grid with half
the M7 straps over the partitions was tried for its IR estimate only: 2.12%
on VDD and 2.02% on VSS, against the top's 2.1% (the flow's grid: 1.74% and
1.78%), so the strap pitch stays.

Detailed routing
----------------

Three passes ran (8 threads, 20.2 GB at the peak)::

    pass        0       1      2
    violations  11,955  1,549  977

The third top had 16,323 after the first pass and 512 after five. The run
was then stopped, and ``rata_wge_route_5`` went on from the clock tree with
the detoured column nets released to the repairs after the first global
route.
