ECO 1 on the released top: PADDING
==================================

ECO 1 adds the read-only register ``PADDING`` (0x24) to the top and sets the
version field of ``ID`` to 0x02. The patches in ``eco/`` are applied to a copy
of the sources under ``build/eco1/src``, and ``make eco1-views`` builds the
change into release 1.0's final database (``build/rata_wge/6_final.odb``, the
database after the top's timing ECO and fill). The partition and its views are
the released ones. Every stage ran on 8 threads.

.. image:: rata_wge_eco1_1.png

*The top after ECO 1: the ECO's cells green, the released top cells red,
partitions grey, SRAMs blue. The cells sit in the spine and the north strip,
beside the core registers and the APB bridge that they extend.*

Changed registers
-----------------

The patched RTL was synthesised with the top's settings (``synth`` stage,
22,440 cells, against 22,442 in release 1.0). ``flow/eco1/eco_diff.py`` then
compared the new netlist with release 1.0's ``1_synth.v`` input by input, with
registers, macros and ports as named leaves:

=============================================  =========
step                                           inputs
=============================================  =========
same gates on the same leaves                  9,543
differ on 4,096 random patterns                32 (``u_core_regs.read_value``)
proved equal by SAT (three rounds of Yosys)    2,088
separated by the two counterexamples           14
=============================================  =========

The 14 are the APB bridge's registers whose next state follows the decode of
0x24 or the new ``ID``: ``pready``, ``pslverr``, ``request``,
``request_index[3:0]``, ``request_write``, ``request_wdata[3:0]`` (the only
write-data bits that the core reads) and ``prdata[9:8]``. Random patterns
alone missed all of them, because the decode needs one exact offset. The
added registers are ``padding[31:0]``, ``padding_step[12:0]`` and
``pack_counted``. The new netlist's cones of the 46 changed inputs and the 46
added registers hold 435 cells and read 218 leaves. The released cones of
the same registers hold 193 cells in release 1.0's netlist.

Netlist, placement and routing
------------------------------

============================  ==========================================================
stage                         result
============================  ==========================================================
``eco1_netlist`` (8 s)        435 cone cells, 46 scan flip-flops, 47 scan-link buffers;
                              151 gates and 151 nets swept; chain 16 4,907 to 4,953 flops
``eco1_place`` (62 s)         528 new cells legalized, 32,187 released cells held (none
                              moved); repair added 48 buffers: setup -965.9 to +6.7 ps
                              on placement estimates
``eco1_route`` (13 min)       1,802 nets routed, every other wire held: the 785 new and
                              touched nets and 1,017 released nets whose M1 or M2 wires
                              cross a new cell; 1 violation left
``eco1_route_repair`` (1 min) the 2 nets of that violation rerouted: 0 violations
``eco1_timing`` (45 s)        18 flavour swaps of new cells: setup -1.2 to +6.9 ps
``eco1_timing_shift``         shift-mode hold +9.7 ps on the flow's estimate, no swap
============================  ==========================================================

Four layouts were needed, each judged by the next stage or by sign-off:

* The first seeded each added register at the centre of its logic. It put
  ``pack_counted`` 83 ps of clock wire away from its leaf buffer, and hold
  missed by 36 ps at the fast corner on its scan input and by 14 ps on its
  data input. Each added register now starts on the released register whose
  clock leaf and scan enable it shares.
* The first routing kept 21 shorts and spacing faults on M2, between the new
  nets and released wires that had been routed over fill where the new cells
  now sit. Those released nets are now rerouted with the new ones.
* Sign-off of the third layout failed three checks. ``electrical`` found 17
  APB inputs that met logic without a buffer: the cones read each port in
  front of its input buffer. They now read behind it, which also keeps four
  released input buffers (151 gates are swept instead of 155). ``slack``
  found 0.4 ps of hold missing in ``shift`` mode at FF, from ``rst_n``
  through the cones' copy of the reset bypass to ``u_core_regs.padding[27]``,
  a path that the functional timing stage does not time. A shift-mode pass
  (``timing_shift.tcl``) now slows the ECO's cells on such paths where their
  functional setup keeps 25 ps. ``routing`` found 250 corner-spacing and
  end-of-line faults on M2 to M5 (76, 148, 12 and 4 corner-spacing, 18
  end-of-line) between rerouted nets and the released wires around them. The
  router holds the released wires as special metal and did not report them.
* Routing with the released nets left as regular nets, which the router
  leaves alone for its first three passes, was tried to cure that. Each pass
  took 15 minutes over the whole die, and the count stood at 4,580 after the
  first pass and 2,210 at 70% of the second, so the run was stopped and the
  held routing kept.

Timing before and after
-----------------------

Final timing (``6_final_timing.rpt``), routed and extracted, both corners:

=========================  ==============================  ==============================
figure                     release 1.0                     ECO 1
=========================  ==============================  ==============================
setup, SS                  +7.7 ps, ``u_compactor.``       +6.9 ps, the same path
                           ``dy_count[3]`` to ``a_data[17]``
hold, SS                   +8.4 ps                         +9.8 ps
hold, FF                   +10.0 ps, ``u_drain.``          +9.1 ps, the same path
                           ``side_data[52]`` to
                           ``g_store[6].high[54]``
max slew                   none over 320 ps                none over 320 ps
=========================  ==============================  ==============================

Both worst paths are released paths, and each gave away under 1 ps. Their
clock leaves took new sinks, and released nets round the new cells were
rerouted, which moves the leaves' arrival by 1 to 2 ps. The ECO's own paths
are better: the padding adder meets setup after 18 swaps, and the APB
write-data bits, read behind their input buffers, keep over 9 ps of hold.

Sign-off
--------

``signoff run signoff/rata_wge_eco1.toml -j 7 --record`` on the fourth
layout ends ``SIGNOFF FAIL rata_wge_eco1 (not signed off): 29 passed; failed:
routing, drc``. ``routing`` fails on the faults above (62 corner-spacing
faults on M2, 153 on M3, 10 on M4 and more on M5, with end-of-line faults on
M2 and M3, all between rerouted nets and held released wires round the ECO's
cells), and ``drc`` finds the same faults in the GDS (corner-to-corner
spacing on M2 and M3, 42 and 149, and spacing on M4, 16). Both items stand in
``signoff/pending`` and are not signed off. ``frozen`` passes: ports, pins, pin order and outline are
unchanged, the placement keeps every released cell in place but the 151
swept gates, and the clock tree gains the 46 added registers as sinks, both
listed under ``except``. ``slack`` passes in both modes at every corner, and
``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage`` and ``mutants``
(29 of 30 and 19 of 20, the release's two survivors) pass on the patched
sources.

The ECO's goals, derived in the sign-off configuration from the patch's
synthesised size, all pass:

==================  ========  =====
figure              measured  bound
==================  ========  =====
``cells_added``     576       625
``cells_removed``   151       193
``cells_moved``     0         0
``cells_resized``   0         46
``nets_rerouted``   1,824     2,200
==================  ========  =====

The run recorded its figures in ``runs/signoff.csv`` (setup +6.9 ps, hold
+9.1 ps, 427.7 mW, against 427.6 mW in release 1.0).

Own checks
----------

``scripts/own_checks.sh --top eco1`` on the same database, in two runs (the
layout checks, then combined IR and flat timing once sign-off had written its
reports):

=====================  ==========================================================
check                  result
=====================  ==========================================================
``scan_top``           pass: all 18 chains shift, chain 16 with 4,953 flip-flops
``xcheck``             pass on the patched copy, with ``ID`` 0x57470202
``combined_ir``        pass: 2.664% VDD, 2.639% VSS at 1.25 times peak (estimate)
``flat_timing``        pass: setup +6.9 ps; hold +7.7 ps (SS) and +3.6 ps (FF,
                       inside a partition, as in release 1.0)
=====================  ==========================================================

The layout target check (outline, channels, pin sides) and the SLVT share
(0.36% at the top, 0.19% over the engine) pass too. ``make handoff-eco1``
refuses release 1.1's set, as it must while the ECO's sign-off reads FAIL:
33 rows are stale or missing, every one for that reason. CI passed 16 of 16
in a fresh clone of ``511f827`` with an empty HOME, including the patched
copy's lock, design and bench checks and the partition's white-box test.

What was not done: the routing faults are not cleared. Neither routing
approach that was tried both keeps the released wires and judges the new
wires against them with every rule; a way forward is to hold only the
released wires far from the ECO and leave those beside it to the router.
The ECO was not compared with a full rebuild of the patched RTL.
