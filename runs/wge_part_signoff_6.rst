Partition sign-off 6: the planted fault joins the whole run
==========================================================

``signoff/wge_part.toml`` now lists a ``[[fault]]``: the first ``XNOR2`` of
lane 0's FP32 adder in the partition's final netlist made an ``XOR2``
(``tests/cases/faults/gate_adder_xor.sh``), which the partition testbench
on the netlist (``scripts/part_gate_bench.sh``) must catch. This run is
``signoff run signoff/wge_part.toml -j 7 --record`` at commit ``e3a70aa``,
07:07 to 07:30 on 7 cores, on the partition build of
``wge_part_signoff_3``. The top's sign-off ran beside it on 8 other cores.

::

    PASS  mutants      2 of 2 items passed, 1039 s
            note: survivor 5 (all): rtl/part/wge_part_banks.v:34: u_banks.lane_read stuck at 1 ...
            note: survivor 107 (control): rtl/part/wge_part_accumulate.v:90: u_accumulate.busy inverted
    PASS  faults       1 of 1 items passed, 267 s
            note: the project is over 3 GB, so its copies lack 249 built files of over 1 MB; a fault's needs = [paths] adds some
    SIGNOFF PASS wge_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

The figures are those of ``wge_part_signoff_5``: setup +23.2 ps, hold
+5.6 ps, IR drop 0.259% and 0.241%, worst slew 268.2 ps, lines and branches
99.3%, mutants 29 of 30 and 19 of 20. ``--record`` left ``runs/signoff.csv``
unchanged.
