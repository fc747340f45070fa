Rata-WGE release notes
======================

Release 1.1
-----------

Release 1.1 is the engine ``rata_wge`` with its eight instances of the
partition ``wge_part``, built at commit ``2f62c9c`` from an empty build
folder on 8 threads (``THREADS=8``). The top was laid out anew from release
1.1's RTL with the committed flow, and then redone from its routing repair
on at commit ``f91c659`` (run ``rata_wge_signoff_7``): its timing ECO now
repairs hold through the partition's early views at both corners, and a new
stage puts repeaters on long wires into the partitions' inputs. The
partition's RTL and flow are release 1.0's, and it came out with release
1.0's figures (run ``wge_part_signoff_9``). Both levels read SIGNOFF PASS,
also under the release bars, every own check passes, flat timing across
both levels among them (run ``own_checks_4``), and release 1.1 is signed
off.

============================  ====================================================
change from release 1.0       what you see
============================  ====================================================
``PADDING`` (0x24)            padding tokens dropped since the core reset, as the
                              interface's section "Padding count" gives
``ID``                        version field 0x02, so ``ID`` reads 0x57470202
APB reset                     ``apb_prdata`` and ``apb_pslverr`` are 0 from the
                              first cycle of an APB reset, also when it meets
                              the answer of a read
lane dot depth                2 alone; the top stops elaboration at any other
                              ``WGE_DEPTH``
hand-off set                  ``release.txt`` with each level's verdict; rows that
                              rest on a sign-off that reads SIGNOFF OPEN read
                              ``OPEN``; ``shift`` constraints resolved with the
                              clock gates passing the clock, as sign-off times
                              them
top layout                    hold repaired at both corners through the
                              partition's early views; repeaters ``repeat_0``
                              and ``repeat_1`` on ``test_mode``
============================  ====================================================

The contents are those of release 1.0 below, collected from this build. Its
figures, at the corners and conditions of release 1.0, are these. Those of
the partition are release 1.0's.

=======================================  ============================  ======================================
target                                   required                      release 1.1
=======================================  ============================  ======================================
core clock ``clk``, top, setup (SS)      900 MHz (1.111 ns)            +13.2 ps, ``u_broadcast.bc_data[67]``
                                                                       to ``u_broadcast.bc_data[84]``
core clock, top, hold (FF)               at least 0                    +10.0 ps ``func``, +8.8 ps ``shift``
core clock, partition, setup (SS)        900 MHz                       +23.2 ps (estimate)
core clock, partition, hold (FF)         at least 0                    +5.6 ps (estimate)
flat timing across both levels           at least 0, no pin over the   setup +13.2 ps; hold +3.8 ps (SS) and
                                         slew limit                    +0.6 ps (FF); no pin over the limit
scan shift, top, setup (SS)              100 MHz (10 ns)               +3,451.0 ps
worst slew, top and partition            at most 320 ps                244.5 ps and 278.3 ps
throughput, depth 2                      at most 2,200 cycles a block  2,054 (``workload``), 2,056 (``padded``),
                                                                       2,068 (short packs), 2,059 and 2,135
                                                                       (12.5% and 75% padding)
peak power, TT                           none set                      427.7 mW, of which 51.56 mW in each
                                                                       partition (estimate)
IR drop at peak, top                     at most 2.1%                  1.872% VDD, 1.869% VSS (estimate)
IR drop at peak, partition               at most 0.3%                  0.259% VDD, 0.241% VSS (estimate)
combined IR drop at 1.25 times peak      at most 3%                    2.664% VDD, 2.638% VSS (estimate)
SLVT share of cells                      under 32%                     0.17% partition, 0.58% top, 0.22% engine
placed cells                             about 215,000                 268,994 (8 x 29,480 + 33,154)
scan chains                              18 at the top, all shifting   18 chains shift on the final netlists
testbench coverage, lines and branches   at least 90% each             top 99.8% and 99.5%, partition 99.3%
                                                                       and 99.3%
mutants caught, all and control logic    at least 85% and 70%          top 29 of 30 and 19 of 20; partition
                                                                       28 of 30 and 18 of 20 at the release
                                                                       bars (top testbench alone)
routing, LVS and DRC                     no violation                  0 at both levels
sign-off                                 SIGNOFF PASS at both levels   partition 30 passed, top 31 passed
                                                                       under the release bars
=======================================  ============================  ======================================

Release 1.0's known limitations below still apply, except the two on
``apb_prdata`` and on depths 4 and 8, which release 1.1 mends. These are new:

* **Flat timing's thinnest hold margin is at** ``drn_ready``: +0.6 ps at FF
  and +3.8 ps at SS into ``u_drain.drn_valid`` (run ``own_checks_4``), where
  sign-off reads +11.1 ps at FF. The port's budget counts from the mean
  clock arrival at the block's registers, and flat timing counts the
  partitions' registers among them, whose clock arrives about 10 ps before
  the top's.
* **Small packs with much padding can miss the block rate.** With 75%
  padding, streams of packs of two and three blocks took 2,138 to 2,203
  cycles a block, one of twelve above 2,200 (run ``padded_rate_1``), since
  each pack pays its first chunk's X beats and the residues' flush at the
  compactor's pace. Packs of 8 to 10 blocks take 2,135.
* **Parts of the** ``PADDING`` **checks are open**: the upper bound of the
  count during traffic has not been seen failing alone, the wrap at
  2\ :sup:`32` is tested in the model only, and the four-state run does not
  read the register.
* **The release was built in the working checkout**, from an empty build
  folder, not from a fresh clone as release 1.0 was, and its top was redone
  from the routing repair on in the same build folder. Every stage's inputs
  are committed files at ``f91c659``, each stage's stamp matches them, and
  CI passed in a fresh clone of the tree.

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
* **apb_prdata can show read data without apb_pready.** When ``presetn``
  falls so that the synchronized APB reset asserts at the ``pclk`` edge that
  answers a core-register read, ``apb_pready`` is 0 in the next cycle but
  ``apb_prdata`` still carries the value read, for that one cycle, and
  ``apb_pslverr`` likewise. Release 1.1 holds both at 0 from that cycle.
* **Depths 4 and 8 miss the block rate once padding is merged.** The
  parameter ``DEPTH`` is documented as 2, 4 or 8, and the release is built
  at 2. At 4 and 8 the compactor
  falls behind one raw beat in two cycles, so packs with padding take more
  than 4,400/d cycles a block. Release 1.1 offers depth 2 alone, and its
  top stops elaboration at any other ``WGE_DEPTH``.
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
