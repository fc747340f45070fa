Partition sign-off 7: re-locked limits, bank traffic checked, every mutant caught
=================================================================================

The locked limits now give the partition a goal on its die area (at most
11,414 um2, the outline fixed at RTL freeze), and the partition testbench
checks the bank traffic against the schedule (``tb/wge_part_tb.sv``, see the
partition testbench in the verification document). The layout is that of
``wge_part_signoff_3``, unchanged. This run is ``signoff run
signoff/wge_part.toml -j 7 --record`` at commit ``0161926``, about 10:13 to 10:30
on 7 cores, while the top's hold ECO ran on 8 others.

::

    PASS  slack        36 of 36 items passed, 80 s
    PASS  bench        15 of 15 items passed, 629 s
    PASS  gatesim      24 of 24 items passed, 822 s
    PASS  mutants      2 of 2 items passed, 910 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 273 s
    SIGNOFF PASS wge_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The mutant draw is now caught in full, 30 of 30 (one more proved equivalent
and replaced) and 20 of 20 in control logic. The two survivors of the last
run, bank 3's read enable held at 1 and the accumulate pipeline's busy flag
inverted, fail the new bank-traffic checks. By the top's testbench alone,
which is what binds at a release, the draw stays at 93.3% and 90.0%.

A run at commit ``925e893``, 08:45 to 09:05, before the testbench changed,
had also read SIGNOFF PASS (30 passed) with the new goal. Its mutant results
are not used, because the testbench was edited while it ran.

Worst paths
-----------

==============  =======  ==================================================  ================
check           slack    path                                                set by
==============  =======  ==================================================  ================
setup, SS       +23.2    ``u_accumulate.lane[1].u_add.shift_s1[1]`` to       global-route
                ps       ``sum_s2[27]`` (FP32 adder, lane 1)                 repair
hold, FF        +5.6     ``u_accumulate.valid_line[4]`` to bank 0's          detailed
                ps       ``wen_in`` (estimate: typical-only macro view)      routing
hold, SS        +21.9    ``u_receiver.rows_written[1]`` to                   detailed
                ps       ``u_drain.entry[1].value[11]/SI``                   routing
==============  =======  ==================================================  ================

The flow's own reports give each stage's worst slack. Repair at global
routing left setup at +0.1 ps on estimated wires, and extraction of the
routed wires gave +23.2 ps. Hold was +10.1 ps at the fast corner after the
repair at global routing (margin 10 ps) and +5.6 ps after detailed routing,
which took 4.5 ps from it.

Other figures: IR drop 0.259% (VDD) and 0.241% (VSS) against 0.3%, worst
slew 278.3 ps against 320 ps over the corners, 51.57 mW on the workload run
(TT), lines 99.3% and branches 99.3%, die 11,413 um2. ``--record`` left
``runs/signoff.csv`` unchanged.
