Top sign-off 2: the planted faults join the whole run
====================================================

``signoff/rata_wge.toml`` now lists two ``[[fault]]`` entries: bit 5 of every
bus-invert encoder's toggle count held at 1, which the top's bench must
catch, and the core registers' enable left out of the reset, which
``scripts/xcheck.sh`` must catch (``tests/cases/faults/``). The layout is the
eighth top's (``rata_wge_route_8``, picture ``rata_wge_route_8.png``).

This run is ``signoff run signoff/rata_wge.toml -j 14 --record`` at commit
``40d715c`` (the configuration of ``e3a70aa``), 07:56 to 08:23 on 15 cores,
after the partition's run ``wge_part_signoff_6``.

::

    PASS  power        4 of 4 items passed, 350 s
            note: each wge_part counts with the 51.57 mW of its own run
    PASS  mutants      2 of 2 items passed, 583 s
            note: survivor 15 (all): rtl/top/wge_top_bus_invert.v:19: bit 5 of 'ones + {7'd0, bits[b]}' stuck at 1, ...
            note: survivor 97 (control): rtl/part/wge_part_sequencer.v:80: u_part1.u_sequencer.window_end inverted ...
    PASS  drc          3 of 3 items passed, 1496 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 116 s
    SIGNOFF OPEN rata_wge (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

The figures are those of ``rata_wge_signoff_1``: setup +7.5 ps, hold
+1.8 ps, worst slew 263.3 ps, IR drop 1.872% and 1.870%, 427.6 mW, routing,
lvs and drc 0, mutants 29 of 30 and 19 of 20. ``--record`` left
``runs/signoff.csv`` unchanged. The one open item is the locked throughput
goal (``signoff/pending``).

An earlier attempt at the same commit was started two minutes after the
partition's run, on 8 cores beside it, and is discarded. The partition's
run empties its report folder when it starts, and the top's run evidently
read no partition report: its levels check failed ("no run of its own has judged
this GDS"), and its power check took the partitions at their Liberty power
alone, 15.0 mW for the engine in place of 427.6 mW. Its IR drop rested on
that power. Its ``--record`` had written the 15.0 mW to
``runs/signoff.csv``, which was restored before this run. The top's run must
start after the partition's has ended.
