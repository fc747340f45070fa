Partition sign-off 4: the partition testbench joins the mutant draw
===================================================================

The partition's mutant draw had left two mutants of the sequencer's X slot
check alive (``slot_full[0]`` inverted, and ``~read_slot`` stuck at 0 in
``next_slot``), because the top's testbench reaches the partition only
through the top, which always sends a block's X rows before its dY beats.
The partition testbench (``tb/wge_part_tb.sv``) now drives one partition at
its ports, with dY beats ahead of a block's X rows as the credits allow, and
is listed as an extra bench in ``signoff/wge_part.toml``.

This run is ``signoff run signoff/wge_part.toml -j 7 --record`` at commit
``fd89db3`` on the partition build of ``wge_part_signoff_3``, whose stages
all match the committed files. The layout, timing, IR and electrical figures
are the same as in that run.

::

    PASS  mutants      2 of 2 items passed, 842 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 5 (all): rtl/part/wge_part_banks.v:34: u_banks.lane_read stuck at 1 ...
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 107 (control): rtl/part/wge_part_accumulate.v:90: u_accumulate.busy inverted
    SIGNOFF PASS wge_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ======================  ======================
figure                     ``wge_part_signoff_3``  this run
=========================  ======================  ======================
mutants caught, all        28 of 30 (93.3%)        29 of 30 (96.7%)
mutants caught, control    18 of 20 (90%)          19 of 20 (95%)
lines, branches            99.3%, 99.3%            99.3%, 99.3%
setup, slow                +23.2 ps                +23.2 ps
hold, fast                 +5.6 ps                 +5.6 ps
IR drop VDD, VSS           0.259%, 0.241%          0.259%, 0.241%
worst slew, SS             268.2 ps                268.2 ps
verdict                    SIGNOFF PASS            SIGNOFF PASS
=========================  ======================  ======================

Both mutants are now caught by the run ``+test=x_late +part=2
+case=part_special +seed=2`` (``mutants/mutants.csv``). Sign-off counts an
extra bench towards the mutant and coverage bars, but not at a release,
where the draw stays at 93.3% and 90%. The two survivors are a bank read
enable held at 1 (extra reads whose data nothing uses) and the accumulate
pipeline's busy flag inverted, both listed in the verification document.
The partition testbench alone reaches 269 of the 271 lines that sign-off
counts, the same as the top's testbench.
