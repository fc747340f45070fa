Top sign-off 4: SIGNOFF PASS against the locked limits
======================================================

The same database as ``rata_wge_signoff_3`` (the top of
``rata_wge_hold_eco_2``), judged again after the pending row of the
throughput goal was removed. This run is ``signoff run
signoff/rata_wge.toml -j 8 --record`` at commit ``3a87265``, 12:42 to 13:24
on 8 cores, after the partition's run ``wge_part_signoff_7`` and beside the
fresh clone's build and the own checks.

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed, 959 s
    PASS  routing      6 of 6 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1589 s
    PASS  drc          3 of 3 items passed, 2345 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS rata_wge: 30 passed; not applicable: frozen, antenna, rebuilt, record

Every figure is that of ``rata_wge_signoff_3``: setup +7.7 ps (``func``,
SS), hold +10.0 ps (FF, both modes), worst slew 263.3 ps against 320 ps, IR
drop 1.872% and 1.870% against 2.1%, 427.6 mW on the workload run (TT),
routing, lvs and drc 0, 2,054 cycles per block against 2,200, die
156,396 um2, mutants 29 of 30 and 19 of 20. With the partition's
``wge_part_signoff_7`` (SIGNOFF PASS) both levels are signed off against
the locked limits, on the database that ``make`` rebuilds from the
committed files (every stage's stamp matches them). ``--record`` left
``runs/signoff.csv`` as ``rata_wge_signoff_3`` had written it.

The two survivors of the top's draw stay listed in the verification guide:
mutant 97, which a proof shows cannot change the partition's behaviour under
the top's beat order, and mutant 15, which changes only which broadcast
lines toggle and is caught by the RTL assertion and the formal proof of the
toggle bounds.
