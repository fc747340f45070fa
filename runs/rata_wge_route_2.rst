Top routing 2: detailed routing, the final database and the first sign-off run
==============================================================================

This run took the globally routed top of ``rata_wge_route_1`` (361 of
overflow at the foot of the center channel, -30.6 ps after repair) through
detailed routing, fill, GDS, extracted timing, the hand-off views and the
first whole ``signoff run`` of the top. All runs used 8 threads.

Detailed routing
----------------

The router's first pass left 14,486 violations, as in the first attempt. It
then cleared them steadily::

    iteration        0       5      10     15    20    25 to 64
    violations  14,486     311     216     99    ..     1

After the 5th iteration, 289 of the 311 violations involved the obstructions
that the floorplan lays over each partition's outline on M5 and M6: shorts and
spacing of vias and wires in the last 0.7 um of an outline, along the center
channel (x = 273.2 to 273.6 um and 285.7 um), where the router reached the
edge of the open band between a partition's die and its core.

One violation stayed from about the 25th iteration to the 64th, a short on M6
of net ``net14887`` against the obstruction on the west edge of ``u_part2``::

    violation type: Short
        srcs: obstruction:  obstruction:  net:net14887
        bbox = (285.7920, 144.3200) - (285.8030, 144.3520) on Layer M6

The run took 2 h 16 min (9 h 47 min of CPU, 22.5 GB at its peak). Iterations
51 and 58 ran on one thread for 9 and about 25 minutes on that one violation.
The next run should stop the router after about 30 iterations and leave the
last violation to the ECO stage. The stage's database was written, but its
last lines stopped on an error, since the script file was edited while the
run was still reading it; the database and the antenna check (0 nets) came
before that point. Wire length is 462,941 um with 419,006 vias.

.. image:: rata_wge_route_2.png
   :alt: routed top, cells in red in the north strip, the spine and the center channel

Extracted timing of the final database
--------------------------------------

Fill, GDS (with the partition's own GDS for its eight instances) and the
extracted timing of the flow (``6_final_timing.rpt``, one set of RC rules for
both corners) gave::

    Cells: 30460, 4531.7 um2 without fill and taps, taps 269.1 um2,
           macros 92796.2 um2, utilization 63.1%
    worst slack max slow -209.9 ps   (TNS -2,587.9 ps)
    worst slack min fast   -3.0 ps   (TNS -9.95 ps)
    max slew: 40 pins over 320 ps, worst wire9833/A 1,556 ps

On the global routes the worst setup slack had been -30.6 ps. The routed
broadcast nets to the east partitions lost most: the worst path runs from
``u_broadcast.bc_data[65]`` at the center channel's mouth to ``u_part3`` and
``u_part7``, and one repeater drives 107.5 fF with 541.8 ps to the next::

     3  107.5   27.8   48.6 1187.4 v wire14511/Y (BUFx24_ASAP7_75t_R)
     2   15.3   76.3  541.8 1729.2 v wire8803/Y (BUFx12f_ASAP7_75t_SL)
              101.8   25.8 1755.1 v u_part3/bc_data[65] (wge_part)

The slew misses are the same nets as at global routing (input buffers and
repeaters at the foot of the center channel), now with routed detours.

Flat timing across the hierarchy
--------------------------------

``scripts/flat_timing.sh`` read sign-off's netlists of both levels and its
extracted SPEF of the top and, by ``read_spef -path``, of each of the eight
partition instances, one session for each mode and corner::

    func slow   setup -234.4 ps, hold  17.8 ps, hold inside a partition 19.3 ps
    func fast   setup   87.0 ps, hold -11.4 ps, hold inside a partition  2.6 ps
    shift slow  setup 3563.0 ps, hold -35.9 ps, hold inside a partition 31.0 ps
    shift fast  setup 3734.7 ps, hold -73.6 ps, hold inside a partition  7.9 ps
    unannotated drivers: 18 tie cells, 47 without loads, 0 counted as missing

Flat setup is 24.5 ps worse than the top's sign-off through the partition's
views (-209.9 ps). The partition's own worst hold, +7.7 ps alone, is +2.6 ps
inside the top at the fast corner, 5.1 ps worse, as the partition's margin
allowed for. The worst functional hold miss runs from the top's
``part_rst_n`` register to ``u_part2/rst_q``, where the top's register is
clocked at 292 ps at the fast corner and the partition's at 497 ps. Through
the partition's views the worst functional hold is -3.0 ps, on another path
(``u_compactor.a_feature[3]`` to the residue SRAM's address).

The script was seen to fail on a bad input: with every tenth net cut from
the partition's SPEF of both corners (3,002 of 30,021), it counted 23,728
nets without parasitics and failed in every mode and corner.

A timing ECO on the routed database
-----------------------------------

``flow/rata_wge/eco.tcl`` extracts the routed database, repairs slew,
capacitance, setup and hold on the extracted wires, legalizes only new and
resized cells and routes again the nets of every changed cell. Its first run
is not in the chain to the final database::

    repair_design: 29 slew violations, 115 long wires; 120 buffers in 138 nets
    repair_timing: 24 setup endpoints; 48 cells resized (14 up, 34 Vt)
    hold: 142 endpoints, 153 buffers
    ECO: 308 new, resized or moved cells, 337 nets unrouted, 610 nets to route

The resizer reported no estimated parasitics for the nets it had changed
(EST-0027) and fell back to wire-load models, so its slack figures after
repair are not to be trusted. Detailed routing then started over the whole
die: 870,776 violations at 60% of its first pass after 8 min 51 s, at 21.1 GB,
after which the process was killed while the sign-off run's DRC shared the
machine's memory. The route of an ECO on this top needs another approach
before it can serve.

First whole sign-off run of the top
-----------------------------------

``signoff run signoff/rata_wge.toml -j 7 --record`` on the final database
(49 min; drc ran on 314 of the die's 1,568 windows, as the command draws
them) ended::

    SIGNOFF FAIL rata_wge (not signed off): 6 passed; failed: gatesim, equiv,
    rtl, placement, macros, grid, power, ir, drc, lvs, corners, parasitics,
    clocks, sdc, constrained, exceptions, record; open: structure, crossings,
    routing, slack, electrical, levels, goals

Every check in the failed list failed on one item only: the pending row
written before the top had a final database, under which nothing failed any
more. Their own items all passed. Those rows are now gone.

=============  ==============================================================
check          result
=============  ==============================================================
ir             VDD 1.872%, VSS 1.870% against 2.1%, fed at the bumps'
               432 and 448 points (13.1 mV at ``u_part6`` and ``u_part5``)
power          427.3 mW on the workload run at TT (419.9 mW of it the eight
               partitions, at the 51.57 mW of each one's own run)
clocks         4,971 clock pins; port skew 20.6 ps at SS (limit 55.6 ps);
               clock-pin slew 23.2 ps at TT (limit 60 ps)
drc            0 violations in the drawn windows
lvs, equiv,    pass (LVS traces metal and vias to the pins: the kit has no
rtl, gatesim   LVS deck; equivalence with scan_en and test_mode at 0)
structure      33 unread inputs not listed: the reserved APB write-data bits
               31 to 4 and descriptor bits 31 to 27 (now listed)
crossings      196 crossings with no entry (now listed; with the entries the
               check passes in a run of its own)
routing        1 short on M6 (the router's last violation)
slack          setup func SS -209.9 ps, 25 endpoints; hold func FF -3.0 ps;
               hold shift SS -71.3 ps, TT -61.7 ps, FF -91.4 ps
electrical     slew over 320 ps on 40 pins at SS, 31 at TT, 29 at FF
levels         the partition's report is older than the drain RTL its bench
               reads
goals          2,054 cycles per block against 1,100 (built at depth 2)
=============  ==============================================================

Figures from the run (``runs/signoff.csv``): die 156,396 um2, core
154,588 um2, 30,460 placed cells (4,531.7 um2), wire 462,941 um, 23,104
timed endpoints, 16 exceptions.

Next
----

* Reroute with the router stopped after about 30 iterations, and close the
  band between each partition's die and core edges on M2 to M6 along the
  channels, where the last violations stood.
* Setup: the broadcast nets to the east partitions need their repeaters
  before the routes detour; the stage's repeater rule of 100 um was met on
  the global routes, not on the detailed ones.
* Hold in shift mode at the partitions' scan inputs, and flat hold at the
  partitions' reset inputs, need margin at the top beyond the views'.
* The ECO stage needs a route that keeps the existing wires.

Own checks on the final databases
---------------------------------

Run one by one, not yet as ``scripts/own_checks.sh``:

* ``scripts/scan_shift.sh rata_wge --odb build/rata_wge/6_final.odb
  --part-netlist build/wge_part/6_final.v``: all 18 chains traced and
  shifted (``scan_shift: rata_wge passed, 18 chains``), in 59 min.
* ``scripts/scan_shift.sh wge_part`` on the partition's final database: 2
  chains pass. ``scripts/xcheck.sh``: pass.
* ``scripts/check_floorplan.tcl`` on the partition's final database:
  utilization 52.2% with fill left out, against 53%.
* ``scripts/vt_share.py`` on both final databases: 12 SLVT of 29,487 cells
  in the partition (0.04%), 119 of 30,460 at the top (0.39%), 215 of
  266,356 over the engine (0.08%), against 32%.
* ``scripts/flat_timing.sh``: fails, as above.

After this run the partition's sign-off was repeated against the current
files (``wge_part_signoff_2``: SIGNOFF PASS), so the levels check has a
current partition report for the next run of the top.
