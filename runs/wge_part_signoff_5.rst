Partition sign-off 5: the same partition after the broadcast's toggle-bound assertion
=====================================================================================

The top's broadcast (``rtl/top/wge_top_broadcast.v``) gained an assertion of
the bus coding's toggle bounds. The partition's own RTL did not change, but
its sign-off simulates it inside the top's RTL, so the whole partition
sign-off was run again. Top synthesis from the changed RTL wrote the same
netlist as before, byte for byte, and ``make THREADS=8 handoff`` ran only that
stage and skipped every other stage of both levels.

This run is ``signoff run signoff/wge_part.toml -j 7 --record`` at commit
``724dddd``, 16 minutes on 8 cores, on the partition build of
``wge_part_signoff_3``. ``--record`` rewrote ``runs/signoff.csv`` with the
same 16 figures.

::

    PASS  bench        15 of 15 items passed, 483 s
    PASS  gatesim      24 of 24 items passed, 815 s
    PASS  mutants      2 of 2 items passed, 932 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 5 (all): rtl/part/wge_part_banks.v:34: u_banks.lane_read stuck at 1 ...
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 107 (control): rtl/part/wge_part_accumulate.v:90: u_accumulate.busy inverted
    SIGNOFF PASS wge_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ======================  ======================
figure                     ``wge_part_signoff_4``  this run
=========================  ======================  ======================
mutants caught, all        29 of 30 (96.7%)        29 of 30 (96.7%)
mutants caught, control    19 of 20 (95%)          19 of 20 (95%)
lines, branches            99.3%, 99.3%            99.3%, 99.3%
setup, slow                +23.2 ps                +23.2 ps
hold, fast                 +5.6 ps                 +5.6 ps
IR drop VDD, VSS           0.259%, 0.241%          0.259%, 0.241%
worst slew, SS             268.2 ps                268.2 ps
verdict                    SIGNOFF PASS            SIGNOFF PASS
=========================  ======================  ======================

The same two mutants survive: a bank read enable held at 1 and the
accumulate pipeline's busy flag inverted (verification document, Known
weaknesses).
