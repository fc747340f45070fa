Rata-WGE release notes
======================

Release 1.0
-----------

Release 1.0 is the engine ``rata_wge`` with its eight instances of the
hardened partition ``wge_part``, built at commit ``bde0a7c`` from a fresh
clone with an empty build folder, on 8 threads (``THREADS=8``). The clone
ran ``make views`` and ``make signoff``, and then ``signoff run --release``
on the partition and on the top. Both levels read SIGNOFF PASS under the
release bars, every own check passed and the hand-off set was collected
with every row ``ok``. The build, its duration and its comparison with the
working build are in the record of run ``release_1_0``.

Every file that decides the layout is the same as at commit ``cd8236b``.
The commits after it change only run records, documents, the README and
the packages that CI installs.

Contents
--------

The release is the repository at the commit above and the hand-off set
that ``make signoff`` collects from it into ``build/handoff/``: the top's
GDS with the partitions in it, the LEF of both levels, the Liberty views
of both levels at the slow, typical and fast corners (late and early
copies), the final netlists, the SPEF, the resolved SDC of each mode and
corner, the pin order, the bump map, the IR, timing and power reports and
sign-off's reports, with a manifest that gives each file's source, commit
and SHA-256. The document "Rata-WGE integration", section "Hand-off set",
lists every file, and the same document describes the pins, bumps, grid,
clocks, resets and scan chains.

The repository holds the RTL, the reference model, both testbenches and
their cases, the formal proofs, the constraints of the ``func`` and
``shift`` modes, the flow scripts of both levels, the sign-off
configuration, the project's own checks and the run records.

Figures
-------

All figures are from the release build (run ``release_1_0``), at the
corners of "Rata-WGE integration", section "Corners and conditions": setup
at SS (0.63 V, 100 C), hold at FF (0.77 V, 0 C), power and IR drop at TT,
with 5% on-chip variation. Figures marked "estimate" rest on the memories'
typical-only views (section "Estimates" below).

=======================================  ============================  ======================================
target                                   required                      release 1.0
=======================================  ============================  ======================================
core clock ``clk``, top, setup (SS)      900 MHz (1.111 ns)            +7.7 ps, ``u_compactor.dy_count[3]``
                                                                       to ``u_compactor.a_data[17]``
core clock, top, hold (FF)               at least 0                    +10.0 ps, ``func`` and ``shift``
core clock, partition, setup (SS)        900 MHz                       +23.2 ps (estimate)
core clock, partition, hold (FF)         at least 0                    +5.6 ps (estimate)
flat timing across both levels           at least 0                    setup +7.7 ps (``func``, SS); hold
                                                                       +6.3 ps (SS) and +3.6 ps (FF, inside
                                                                       a partition); no register pin untimed
scan shift, top, setup (SS)              100 MHz (10 ns)               +3,448.9 ps
worst slew, top and partition            at most 320 ps                263.3 ps and 278.3 ps
throughput, sustained run, depth 2       at most 2,200 cycles a block  2,054 (``workload``), 2,056 (``padded``),
                                                                       2,068 (short packs)
peak power, TT                           none set                      427.6 mW, of which 51.57 mW in each
                                                                       partition (estimate)
IR drop at peak, top                     at most 2.1%                  1.872% VDD, 1.870% VSS (estimate)
IR drop at peak, partition               at most 0.3%                  0.259% VDD, 0.241% VSS (estimate)
combined IR drop at 1.25 times peak      at most 3%                    2.664% VDD, 2.639% VSS (estimate)
SLVT share of cells                      under 32%                     0.17% partition, 0.25% top, 0.18% engine
partition utilization                    53%                           52.2% (fill left out)
die area, top and partition              outlines fixed at RTL freeze  156,396 um2 and 11,413 um2
placed cells                             about 215,000                 268,178 (8 x 29,480 + 32,338)
scan chains                              18 at the top, all shifting   18 chains shift on the final netlists
testbench coverage, lines and branches   at least 90% each             top 99.8% and 99.5%, partition 99.3%
                                                                       and 99.3%
mutants caught, all and control logic    at least 85% and 70%          top 29 of 30 and 19 of 20; partition
                                                                       28 of 30 and 18 of 20 at the release
                                                                       bars (top testbench alone)
accumulator read to write-back           within 6 cycles               held by an RTL assertion in every
                                                                       testbench run at both levels
routing, LVS and DRC                     no violation                  0 at both levels
sign-off                                 SIGNOFF PASS at both levels   partition 30 passed, top 31 passed,
                                                                       release bars, nothing open
=======================================  ============================  ======================================

Known limitations
-----------------

These stay open in the release. Each is also listed where it is explained.

* **Two mutants of the top's draw survive** (29 of 30 and 19 of 20 are
  caught; the bars are 85% and 70%). Bit 5 of a bus-invert encoder's toggle
  count stuck at 1 changes which lines of the internal broadcast bus toggle
  but not the data that the partitions decode; the testbench cannot count
  those toggles, and the RTL assertion and the formal proof of the toggle
  bounds catch it. The inverted condition of the partition sequencer's
  new-block choice cannot change the partition's behaviour under the top's
  beat order, which ``formal/top_sequencer.sby`` proves. See "Rata-WGE
  verification", section "Known weaknesses".
* **A second draw of mutants at the top misses the bar.** Sign-off's
  mutant check with ``--seed 2`` (run ``mutants_review_1``, after the
  release, on the same RTL and testbenches) caught 24 of 30 at the top
  (80%, bar 85%) and 17 of 20 in control logic (bar 70%); the partition's
  second draw passed. One survivor was a gap in the cases (an overflowing
  descriptor whose length has bit 9 set), which a case added after the
  release closes, for 25 of 30. The others change only internal buses,
  unused reads, scan-mode resets, a long counter or the cycle count, or are
  not yet explained. The default draw, which sign-off judges, passed.
* **The partition's release draw counts only the top's testbench**: 28 of
  30 and 18 of 20. Its own testbench catches the other four (30 of 30 and
  20 of 20 with both benches, ``wge_part_signoff_7``), through a
  bank-traffic monitor that is bound to the bank macros and so reaches
  inside the design, which sign-off's bench rule asks a bench not to do.
* **Hold margin inside the partition is thin**: +5.6 ps in the partition
  alone and +3.6 ps at FF in flat timing across both levels, on a path
  inside a partition. Both are positive. A hold ECO in the partition was
  not made, because it would change the views that every stage of the top
  reads.
* **Hold out of the partitions** is judged by flat timing. Sign-off reads
  one view a corner for a macro, the late one, so its hold figure for paths
  that start in a partition is that view's. The flat figure is in the
  table above.
* **What sign-off samples or leaves out**, as its notes say: its design
  rule deck ran on a sample of windows (314 of 1,568 at the top, 36 of 126
  in the partition; three more draws in the partition and one more at the
  top passed too), and markers in rules that stock blocks break too are
  not judged; ASAP7 has no LVS deck, so the layout's metal and vias were
  traced to the cells' pins and no device was extracted; the kit has no
  antenna rules; the equivalence check compared the netlist with
  ``scan_en`` and ``test_mode`` at 0 and left the scan outputs out, and at
  the top 39 of 16,608 compare points (in the mask generator's FIFO) rest
  on 20,000 random cycles rather than a proof; power activity comes from a
  run without cell delays, so glitch power is left out; nets with a
  non-default rule were checked against the LEF's spacing.
* **The timing views model the** ``func`` **mode only.** Time ``shift``
  with the netlists, the SPEF and the resolved shift constraints.
* **The final OpenROAD databases do not repeat byte for byte** between
  builds: global routing numbers two pin-access classes of one cell master
  in either order (``repeatability_1``). The DEF, GDS geometry, netlists,
  SPEF and views that are derived from them do repeat.

Estimates
---------

The SRAMs (``fakeram_256x128``, ``fakeram7_64x28``) and the register files
(``fakeregfile_128x64``, ``fakeregfile_64x64``) have only typical abstract
views. These figures rest on them and are estimates:

* every slack of a path that starts or ends at a memory, and so each
  level's worst setup and hold, which may be such a path;
* the power of each level, most of which the memories draw, from the
  memory power figures that the specification gives;
* the IR drop of each level and the combined IR drop at 1.25 times peak
  power, which follow from that power.

The document "Rata-WGE integration", section "Memory views and estimates",
gives the derates that the flow and sign-off put on the memories' timing.
