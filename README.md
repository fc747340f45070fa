Rata-WGE
========

Rata-WGE is the weight-gradient engine of one compute tile of a language-model
training accelerator. It accumulates dW = X<sup>T</sup> dY over packed training
sequences into a 64 x 128 FP32 tile. X arrives as FP8 E4M3 and dY as FP8 E5M2,
feature-major, 16 tokens per beat. Padding tokens are dropped and the survivors
compacted into dense 16-token blocks, which eight hardened partitions
(`wge_part`, 8 rows each) accumulate with exact group sums and IEEE FP32
additions. The engine is built in ASAP7 at 900 MHz as a shared top (`rata_wge`)
and eight instances of the partition, 268,178 placed cells and 50 memory macros.

![The top after routing](runs/rata_wge_route_8.png)

*The top `rata_wge` after detailed routing: partitions grey, SRAMs blue, the
top's cells red in the north strip, the channels and the spine
(`runs/rata_wge_route_8.rst`; the hold ECO of `runs/rata_wge_hold_eco_2.rst`
changed only cell flavours).*

Status
------

Both levels are built from the frozen RTL to GDS with the committed flow,
and sign-off judges them against the locked limits. The partition reads
SIGNOFF PASS (`runs/wge_part_signoff_7.rst`) and the top reads SIGNOFF PASS
(`runs/rata_wge_signoff_4.rst`), both modes, every corner. The project's own
checks pass on the same databases (`runs/own_checks_2.rst`).

Each figure names the record in `runs/` that made it and the commit it was
made at. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the
fast one (FF) unless the row says otherwise, with 5% on-chip variation.
Figures that rest on the memories' typical-only views are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) | partition: setup +23.2 ps, hold +5.6 ps; top through the partition's views: setup +7.7 ps, hold +10.0 ps (`func` and `shift`) | `wge_part_signoff_7` `0161926`, `rata_wge_signoff_4` `3a87265` |
| core clock, flat across both levels | as above | setup +7.7 ps; hold +6.3 ps (SS) and +3.6 ps (FF, inside a partition); every register pin timed, no pin over the slew limit | `own_checks_2` `cd8236b` |
| APB and scan shift | 100 MHz | `pclk` timed at 10 ns in `func` within the figures above; `shift` at 10 ns: setup +3.45 ns, hold +10.0 ps | `rata_wge_signoff_4` `3a87265` |
| port budgets | 445 ps in, 500 ps out, 5 ns APB | constrained and met in every mode and corner (sign-off's constrained and slack checks) | `rata_wge_signoff_4` `3a87265` |
| throughput, sustained run | at most 2,200 cycles per block at depth 2 (1,100 at the planned depth 4) | 2,054 (`workload`), 2,056 (`padded`), 2,068 (short packs) | `rata_wge_signoff_4` `3a87265` |
| accumulator read to write-back | within 6 cycles | RTL assertion, held in every bench run at both levels | `wge_part_signoff_7` `0161926` |
| SLVT share | under 32% of cells | 0.17% partition, 0.25% top, 0.18% over the engine | `own_checks_2` `cd8236b` |
| partition utilization | 53% | 52.2% on the final database (cells, taps and macros, fill left out) | `own_checks_2` `cd8236b` |
| top outline, channels | about 2:1, channels at most 12 um | 559.656 x 279.450 um (2.003:1), channels 11.856 to 11.904 um | `own_checks_2` `cd8236b` |
| outlines | fixed at RTL freeze | die areas 11,413 um2 and 156,396 um2, goals met | `wge_part_signoff_7`, `rata_wge_signoff_4` |
| routing layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | as required; 0 routing, lvs and drc violations at both levels | `own_checks_2`, `rata_wge_signoff_4` |
| static IR drop at 1.25 times peak power, each rail | 3%, fed from bumps on a 50 um pitch | 2.664% VDD, 2.639% VSS, worst in the bump region at (329.8, 89.7) um and (179.8, 89.7) um (estimate: memory power from typical-only figures); per level 1.872% top, 0.259% partition at peak | `own_checks_2` `cd8236b` |
| cells | about 215,000 placed | 268,178 (8 x 29,480 in the partitions, 32,338 at the top) | `own_checks_2` `cd8236b` |
| scan | full scan, 18 chains at the top | all 18 chains shift on the final netlists (2,129 and 2,130 flops in each partition's pair, 4,907 and 44 at the top) | `own_checks_2` `cd8236b` |
| testbench, coverage, mutants | all pass | top 12 of 12 runs, partition 6 of 6; lines 99.8%, branches 99.5%; mutants 29 of 30 and 19 of 20 at the top, 29 of 30 and 19 of 20 in the partition, whose bank-traffic monitor is now a white-box test outside sign-off; draws with `--seed 2` and `3` pass at both levels | sign-off at `5f85b42`, `mutants_review_2` |
| sign-off | SIGNOFF PASS at both levels | partition PASS (29 passed), top PASS (30 passed); release 1.0 from a fresh clone, under the release bars: partition PASS (30 passed), top PASS (31 passed); again after a new descriptor case: PASS, same figures | `wge_part_signoff_7` `0161926`, `rata_wge_signoff_4` `3a87265`, `release_1_0` `bde0a7c`, `mutants_review_1` `db9cd25` |

`signoff/pending` has no row for release 1.0's two levels (its two rows
are ECO 1's, below). Known weaknesses, among them the two surviving
mutants of the top's draw, are listed in the verification document under
"Known weaknesses". Sign-off's mutant check also passes both bars with
`--seed 2` and `--seed 3` at both levels since the top's testbench gained
`stall_sweep` (`mutants_review_2`): the top's second draw reads 26 of 30
(25 before). With that testbench (commit `5f85b42`) both levels were signed
off again with the same figures: the partition 30 passed and the
top 31 passed, SIGNOFF PASS. The RTL is frozen at commit `750ca2f`; its one
later change is an assertion, which synthesis drops. The outlines are fixed:

| level | die | core |
|---|---|---|
| `wge_part` | 130.464 x 87.480 um (11,413 um2) | 128.736 x 85.320 um (10,984 um2) |
| `rata_wge` | 559.656 x 279.450 um (156,396 um2) | 557.496 x 277.290 um (154,588 um2) |

Release 1.0 is commit `bde0a7c`. A fresh clone of it with an empty build
folder ran `make signoff`, which rebuilt both levels, read SIGNOFF PASS at
both, passed every own check and collected the hand-off set, and then
`signoff run --release` read SIGNOFF PASS at both levels with nothing open.
Its results are the same as the working build's above, byte for byte in the
DEF, netlists and views (`runs/release_1_0.rst`). The release notes are in
`doc/release_notes.rst`.

Release 1.1 is release 1.0 plus ECO 1, which adds the read-only register
`PADDING` (0x24) to the top and sets the version field of `ID` to 0x02. It
is not made yet. The change lives as patches in `eco/` that apply to a copy
of the frozen sources, and `make eco1-views` builds it into release 1.0's
final top database with scripted stages (`eco/README.rst`). The partition
and its views are release 1.0's. The ECO's record is `runs/rata_wge_eco1_1.rst`:

| item | result | run, commit |
|---|---|---|
| changed registers | 46 changed (32 `read_value` bits, 14 APB bridge registers), 46 added; 435 new cone cells, 151 released gates swept | `rata_wge_eco1_1` `a9b2734` |
| frozen against release 1.0 | ports, pins, pin order, outline unchanged; no released cell moved; 151 removals and 46 new clock sinks listed | `rata_wge_eco1_1` `a9b2734` |
| timing after the ECO | setup +6.9 ps (release 1.0: +7.7 ps); hold +9.8 ps SS and +9.1 ps FF (release 1.0: +8.4 and +10.0 ps) | `rata_wge_eco1_1` `a9b2734` |
| own checks on the ECO | scan shift through all 18 chains (chain 16 now 4,953 flip-flops), four-state run on the patched copy, combined IR 2.664% VDD and 2.639% VSS at 1.25 times peak (estimate), flat timing setup +6.9 ps and hold +7.7 ps (SS) and +3.6 ps (FF, inside a partition as in release 1.0), layout targets, SLVT 0.36% at the top: pass; `make handoff-eco1` refuses the set while sign-off reads FAIL | `rata_wge_eco1_1` `4068475` |
| sign-off of `rata_wge_eco1` | SIGNOFF FAIL: 29 passed, `routing` and `drc` failed on about 240 corner-spacing and spacing faults on M2 to M5 around the ECO's cells, both open in `signoff/pending`; goals met (576 cells added, 151 removed, none moved, 1,824 nets rerouted) | `rata_wge_eco1_1` `a9b2734` |

Release 1.1 is therefore not signed off. The routing faults and the release
build from a fresh clone are open. Release 1.0 is unchanged by all of this: its build stages and their
inputs are as released, and its sign-off passes as above.

Building and signing off
------------------------

The project needs these tools on the path: `signoff`, the sign-off command,
which judges every result and alone decides what is signed off;
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA (`sta`), Yosys
with `read_slang`, Verilator 5, Icarus Verilog, SymbiYosys with Z3 and ABC,
KLayout, and Python 3.11 with pytest and NumPy. The ASAP7 kit must be in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command (about 16 minutes on 7 threads): model and script tests, the case check, both formal proofs' quick tasks, the partition testbench, `signoff run --only lock,design,bench,coverage,mutants,faults` on the top, the partition flow through placement with its floorplan check, top synthesis, and `signoff run --early` on both levels |
| `make views` | both levels from the RTL to GDS and their timing views (about three hours on 8 threads) |
| `make eco1-views` | ECO 1 on release 1.0's top, from the patches to its GDS and timing views in `build/eco1/` (about 20 minutes on 8 threads once release 1.0 is built) |
| `make signoff` | `make views` and `make eco1-views`, then `signoff run` on the partition, the top and `signoff/rata_wge_eco1.toml`, then the own checks on release 1.0 and on the ECO (`scripts/own_checks.sh`, `--top eco1`), then both hand-off sets |
| `make handoff` | collects release 1.0's hand-off set into `build/handoff/` with its manifest; fails when a sign-off or own-check result is missing or was made from another database |
| `make handoff-eco1` | collects release 1.1's set (the ECO's top with release 1.0's partition) into `build/handoff_eco1/` |
| `make formal` | all tasks of both formal proofs |

Every stage records a hash of its inputs and its command, so a stage is
redone when the content of a file it reads changes, not its date. `THREADS`
(default 8) pins the thread count, and runs repeat exactly only at one
count. Because the count is part of each stage's command, a make run with
another `THREADS` rebuilds every stage it reaches. Run the top's
sign-off only after the partition's has finished, because it reads the
partition's report.

Documents
---------

| document | contents |
|---|---|
| `doc/specification.rst` | the design: units, partition link, schedule, clocks, resets, floorplan, grid, budgets |
| `doc/interface.rst` | ports, streams, registers and resets, enough to verify from |
| `doc/integration.rst` | for chip integration: the hand-off set, pins, bumps and grid, clocks, resets, scan, estimates |
| `doc/verification.rst` | reference model, testbenches, proofs, own checks, planted faults, known weaknesses |
| `doc/release_notes.rst` | release 1.0: contents, figures, known limitations, estimates |
| `eco/README.rst` | ECO 1: the patches and the stages that build them into the top |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/` | the run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |
