Partition sign-off 9: release 1.1's testbench on the unchanged partition
=======================================================================

The build folder started empty on a new machine, and ``make THREADS=8
part-final`` rebuilt the partition from the committed files, its stages adding up to 2,357 s.
The partition's RTL and flow are release 1.0's, and release 1.1 changes only
the top's RTL, the testbench and the cases. The header comment of
``rtl/wge_config.vh`` changed after the build, which reran synthesis: its
netlist was the same file, so every later stage was skipped.

The first run of ``signoff run signoff/wge_part.toml -j 6`` failed one check::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
            bench_cycles_per_block_padded12, bench_cycles_per_block_padded75

The two figures are those of the padded streams that the top testbench now
runs. ``--only design,bench --record`` wrote them (2,059 and 2,135), and a
second full run passed::

    SIGNOFF PASS wge_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every layout figure is release 1.0's: setup +23.191 ps (``func``, SS), hold
+5.623 ps (FF), cell area 4,090.26 um2, wire length 170,885 um, power
51.557 mW at TT. The record check compared 20 figures, all within its 2%.
The mutant check read 93.3% of all mutants and 90.0% in control logic by the
top's testbench alone, with the survivors of release 1.0 (5, bank 3's read
enable held at 1, and 107, the accumulate pipeline's busy flag inverted).
