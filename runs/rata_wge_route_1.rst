Top routing 1: the spine and the center channel
================================================

The top's signal nets may run on M2 to M7, but over a partition the global
router finds no track on any layer: its capacity over each of the eight
outlines is zero, M7 included, although the partitions obstruct only M1 to
M6 and the top's M7 straps cover less than half of M7 there. Removing the
partitions from a scratch copy raised M7's capacity from 1.62 to 2.98 million
track edges, while removing every M7 strap raised it to 1.74 million only, so
the router blocks the partitions' outlines on M7 as well. Every net between
the north strip and the spine must therefore go up one of the three channels,
and every net between partitions of a row must stay in the spine.

The trials below each ran three of the router's overflow iterations at the
stated layer adjustment, so their overflow figures compare placements, not
final routes. Each picture shows the cells in red and the overflowing
global-routing cells in orange.

Cause 1: the drain links met at the middle
------------------------------------------

.. image:: rata_wge_route_1_before.png
   :alt: overflow over the four middle partitions and along the spine

The first trial, on the placement of the previous run, overflowed by 89,266.
A count of the nets that lie wholly in the spine and cross a vertical line
gave 668 at the middle of the die::

    cut x=279: 668 spine-only nets crossing
        265  u_drain.link_data QN
        238  u_part dr_data
        116  u_broadcast.bc_data QN

The four drain links of a row met in one AND4 per bit, so all four 128-bit
links ran to the middle. The drain now ORs each pair of neighbouring
partitions into one register between their pins and joins the two pairs of a
row in the next stage, with the same latency. The count at the middle fell
to 409 and the overflow to 20,890.

.. image:: rata_wge_route_1_pairs.png
   :alt: overflow left over the second north-row partition

Cause 2: nets straight across a partition
-----------------------------------------

The remaining overflow stood over the second north-row partition. Of the
115 nets routed across it, most ran from broadcast registers in the strip
to the bus drivers in the spine directly below, and the rest were scan
connections. Placed by wire length alone, the broadcast registers sat over
the partition, and the chain on clk, walked in 10 um bands across the whole
core, hopped between the strip and the spine in every band.

The broadcast registers are now held at the mouth of the west channel
during global placement, and the chain walks the strip first and crosses
once. On the clock-tree database the trial overflow was then 2,768, most of
it where the center channel meets the spine.

.. image:: rata_wge_route_1_placement.png
   :alt: overflow at the foot of the center channel

Cause 3: the foot of the center channel
---------------------------------------

About 454 nets cross any horizontal line between the spine and the strip,
and most take the center channel: the side buses of the drain (256 bits)
go up it to the store, and the east drain pairs, the side-bus join and a
clock-tree branch crowd its foot. With a layer adjustment of 0.15 in place
of 0.25 the same database overflowed by 921, all at the foot. The tree is
now built with ``-obstruction_aware``, since one of its branches ran from
the spine up to the strip over a partition.

.. image:: rata_wge_route_1_adjustment.png
   :alt: a small knot of overflow at the foot of the center channel

=============================================  ============  =========
trial (three iterations)                       adjustment    overflow
=============================================  ============  =========
previous placement, links joined at the middle 0.25          89,266
pairs joined between their partitions          0.25          20,890
broadcast held, chain crosses once (tree)      0.25          2,768
the same                                       0.15          921
the same, M8 open to the router and obstructed 0.15          928
=============================================  ============  =========

Result
------

The flow's global-routing stage, with up to 50 overflow iterations, ran on
the clock-tree database of the current RTL, with the held broadcast
registers, the chain that crosses once, the obstruction-aware tree and an
adjustment of 0.15. It reached zero overflow after 32 iterations, in 12 min
52 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2091408        240750           11.51%             0 /  0 /  0
    M3             2491370        248451            9.97%             0 /  0 /  0
    M4             1940922        158878            8.19%             0 /  0 /  0
    M5             1823175         82658            4.53%             0 /  0 /  0
    M6             1196873         80263            6.71%             0 /  0 /  0
    M7             1250818          4140            0.33%             0 /  0 /  0
    Total         10794566        815140            7.55%             0 /  0 /  0

The same stage at 0.25, on the placement before the drain's slot count was
registered and before the tree avoided the partitions, was stopped after 40
iterations with overflow left.

Routed, that placement missed setup badly. On global-routing parasitics the
worst slack was -664 ps at the slow corner, with 1,215 failing endpoints,
nearly all partition broadcast pins. Held at the west channel, a broadcast
register drives pins up to about 510 um away, and one buffer drove the whole
net (176 fF, 3 ns of slew, 1,027 ps of wire delay to the farthest pin)::

    8  176.2   71.8   78.5  818.4 ^ place7256/Y (BUFx5_ASAP7_75t_L)
             3065.0 1027.3 1845.7 ^ u_part4/bc_data[113] (wge_part)

The broadcast registers are now held at the mouth of the center channel,
which brings every pin within about 370 um, repair puts a repeater at least
every 100 um, and the router weighs wire resistance. A further 26 hold buffers
stood in series on ``scan_en``, whose input delay counted from an ideal clock
while the registers are clocked about 570 ps late. It now counts from the mean
clock arrival like the other ports.

With these changes the stage did not reach zero overflow in 50 iterations.
The router then dropped the non-default rule of one clock net and started
again, and the run was stopped. The stage now runs 30 iterations and lets
any overflow that is left go on to detailed routing.

The next run ended its 30 iterations with 361 of overflow, in 17 min 42 s::

    M2             2091383        225023           10.76%             2 /  0 / 82
    M3             2491370        224535            9.01%             0 /  1 / 45
    M4             1940922        162905            8.39%             2 /  0 / 185
    M5             1823175         75347            4.13%             0 /  1 / 17
    M6             1196873         79942            6.68%             2 /  0 / 32
    M7             1250818         37426            2.99%             0 /  0 /  0
    Total         10794541        805178            7.46%             6 /  2 / 361

On its routes the worst setup slack was -524 ps at the slow corner (TNS
-19,734 ps) before repair, against -664 ps (TNS -80,553 ps) with the
registers at the west channel. Repair of slew and capacitance added 852
buffers on 445 nets and left 119 failing endpoints, worst -292 ps. Timing
repair brought that to one endpoint at -30.6 ps, the drain pair register of
bit 135, fed from the third and fourth north-row partitions, and hold repair
inserted 83 buffers. The stage then stopped on its last report: after the
antenna repair the parasitic estimate found no global routes (EST-0005), and
the database was not written. The report now comes before the antenna
repair, and the stage was started again.

The second run repeated the first's figures exactly and wrote its database:
worst setup -30.6 ps at the slow corner (one endpoint, TNS -30.6 ps), hold
+22.8 ps slow and +10.0 ps fast, 4,800.8 um2 of cells. The router's
congestion report lists 51 overflowing cells, all at the foot of the center
channel.

.. image:: rata_wge_route_1_global.png
   :alt: routed top with a small spot of overflow at the foot of the center channel

The two runs below differ in more than where the broadcast registers are held:
the second also has the 100 um repeater rule, resistance-aware routing and
the new ``scan_en`` delay.

=====================================  ============  ============
global routing, slow corner            west channel  center channel
=====================================  ============  ============
overflow left                          0 (32 it.)    361 (30 it.)
worst setup slack before repair        -664 ps       -524 ps
setup TNS before repair                -80,553 ps    -19,734 ps
failing endpoints after slew repair    1,215         119
worst setup slack after timing repair  not reached   -30.6 ps
=====================================  ============  ============

Ideas that did not help
-----------------------

* A placement region for the broadcast registers stopped global placement
  (GPL-0304, a negative utilization in the region).
* A partial placement blockage at the foot of the center channel stopped
  detailed placement (DPL-0036).
* Holding the drain's pair registers midway between their pins and the side
  registers over the center channel raised the overflow to 78,337.
* Holding each row's side bus at the west or the east channel raised it to
  17,648, since each join crowded two bits of bus into a few rows.
* Twenty overflow iterations at 0.15 ended at 4,045, more than three.

Detailed routing
----------------

Detailed routing of this database was started on 8 threads. Its first pass
took about 23 minutes and ended with 14,486 violations::

    [INFO DRT-0199]   Number of violations = 14486.

The run was still in its first optimization pass when the work stopped, so
where the violations lie and whether they clear is not known. Ahead of the
next run, read the first DRC report and see whether the violations stand at
the foot of the center channel, where the global routes overflowed, or along
the partitions' pin edges.

The routing of this database was taken up again in ``rata_wge_route_2``: the
violations cleared to one short, at a partition's edge beside the center
channel.
