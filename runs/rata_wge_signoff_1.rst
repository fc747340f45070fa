Top sign-off on the eighth top after the broadcast's toggle-bound assertion
===========================================================================

The broadcast's RTL (``rtl/top/wge_top_broadcast.v``) gained an assertion of
the bus coding's toggle bounds, the bench cover that the review finding on
bus-invert coding names beside the encoder proof. Yosys drops assertions: top
synthesis from the changed RTL wrote the same netlist as the frozen RTL, byte
for byte, and ``make THREADS=8 handoff`` ran that stage alone. The layout is
therefore the eighth top's (``rata_wge_route_8``, picture
``rata_wge_route_8.png``).

This run is ``signoff run signoff/rata_wge.toml -j 7 --record`` at commit
``724dddd``, 05:46 to 06:40 on 8 cores (the project's own checks shared the
machine), after the partition's run ``wge_part_signoff_5``.

::

    PASS  bench        16 of 16 items passed, 438 s
    PASS  gatesim      24 of 24 items passed, 1027 s
    PASS  rtl          7 of 7 items passed, 1226 s
    PASS  mutants      2 of 2 items passed, 1984 s
            note: survivor 15 (all): rtl/top/wge_top_bus_invert.v:19: bit 5 of 'ones + {7'd0, bits[b]}' stuck at 1, ...
            note: survivor 97 (control): rtl/part/wge_part_sequencer.v:80: u_part1.u_sequencer.window_end inverted ...
    PASS  drc          3 of 3 items passed, 3266 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN rata_wge (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ======================  ======================
figure                      ``rata_wge_route_8``    this run
==========================  ======================  ======================
setup, slow                 +7.5 ps                 +7.5 ps
hold, fast                  +1.8 ps                 +1.8 ps
worst slew, SS              263.3 ps                263.3 ps
IR drop VDD, VSS            1.872%, 1.870%          1.872%, 1.870%
power, TT                   427.6 mW                427.6 mW
wire length                 519,706 um              519,706 um
routing, lvs, drc           0, 0, 0                 0, 0, 0
mutants, all and control    29 of 30, 19 of 20      29 of 30, 19 of 20
bench_cycles_per_block      2,054 (open goal)       2,054 (open goal)
verdict                     SIGNOFF OPEN            SIGNOFF OPEN
==========================  ======================  ======================

The one open item is the goal on throughput, listed in ``signoff/pending``:
the locked bound of 1,100 cycles per block is the figure for lane depth 4,
and the engine is built at depth 2. Survivor 15, a bit of an encoder's
toggle count held at 1, is caught by the new assertion when the RTL is
simulated with it (the ``workload`` run stops after 132 ns), but sign-off
simulates its mutants without the RTL's assertions and still counts it as a
survivor.
