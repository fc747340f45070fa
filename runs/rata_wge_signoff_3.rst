Top sign-off 3: the hold ECO's database against the re-locked limits
===================================================================

This run judged the top of ``rata_wge_hold_eco_2`` (the eighth top's routed
database, with the launching flops of its short hold paths slowed by swaps)
against the re-locked limits: the throughput goal at most 2,200 cycles per
block and the die area at most 156,397 um2. It is ``signoff run
signoff/rata_wge.toml -j 7 --record`` at commit ``cd8236b``, 11:46 to 12:40
on 7 cores, after the partition's run ``wge_part_signoff_7``, with the
fresh clone's build on 8 other cores.

::

    PASS  slack        36 of 36 items passed, 115 s
    PASS  routing      6 of 6 items passed, 1346 s
    PASS  mutants      2 of 2 items passed, 1915 s
    PASS  drc          3 of 3 items passed, 2952 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/bench_cycles_per_block: nothing fails under the pending row rata_wge:goals:bench_cycles_per_block: remove the row
    PASS  faults       2 of 2 items passed, 120 s
    SIGNOFF FAIL rata_wge (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, record

Both goals pass (2,054 cycles per block against 2,200, and the die area), so
the only failure is the pending row written for the old bound. The row was
removed (commit ``3a87265``) and the run repeated on the same database
(``rata_wge_signoff_4``).

Worst paths
-----------

=============  ========  ===============================================  ==================
check          slack     path                                             set by
=============  ========  ===============================================  ==================
setup, SS      +7.7 ps   ``u_compactor.dy_count[3]`` to                   the ECO's setup
               (func)    ``u_compactor.a_data[17]``                       swaps (-4.7 ps
                                                                          after routing)
hold, FF       +10.0 ps  ``u_drain.g_store[4].low[48]`` to                the ECO's hold
               (func,    ``u_drain.g_store[5].low[48]/SI``, a scan hop    swaps (target 10
               shift)                                                     ps)
hold, SS       +20.7 ps  ``u_part6`` to ``u_drain.pair_data[502]``,       detailed routing
                         through the partition's late view
=============  ========  ===============================================  ==================

At global routing the top had setup +9.4 ps and hold +9.9 ps (fast) on
estimated wires. The routed, extracted database read -4.7 ps and +1.8 ps,
and the ECO's swaps brought them to +7.5 ps and then, with the launching
flops slowed, +7.7 ps and +10.0 ps. Hold at the slow corner through the
partitions' outputs reads kindly through their late views, and flat timing
judges it (``own_checks_2``).

Other figures, unchanged from ``rata_wge_signoff_2`` except timing: worst
slew 263.3 ps against 320 ps, IR drop 1.872% (VDD) and 1.870% (VSS) against
2.1%, 427.6 mW on the workload run (TT), routing, lvs and drc 0, lines
99.8% and branches 99.5%, mutants 29 of 30 and 19 of 20 with the two
survivors listed in the verification guide, both planted faults caught.
``--record`` wrote the new slacks to ``runs/signoff.csv``.
