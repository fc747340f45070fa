Rata-WGE
========

Rata-WGE is the weight-gradient engine of one compute tile of a language-model
training accelerator. It accumulates dW = X<sup>T</sup> dY over packed training
sequences into a 64 x 128 FP32 tile. X arrives as FP8 E4M3 and dY as FP8 E5M2,
feature-major, 16 tokens per beat. Padding tokens are dropped and the survivors
compacted into dense 16-token blocks, which eight hardened partitions
(`wge_part`, 8 rows each) accumulate with exact group sums and IEEE FP32
additions. The engine is built in ASAP7 at 900 MHz as a shared top (`rata_wge`)
and eight instances of the partition, 268,994 placed cells and 50 memory macros.

![The top of release 1.1 after routing](runs/rata_wge_signoff_7.png)

*The top `rata_wge` of release 1.1 after detailed routing, its timing ECO
and its repeaters: partitions grey, SRAMs blue, the top's cells red in the
north strip, the channels and the spine, the two repeaters on `test_mode`
green (`runs/rata_wge_signoff_7.rst`).*

Status
------

Release 1.1 is signed off. Both levels were built from the committed RTL
to GDS with the committed flow, starting from an empty build folder, and the
top was then redone from its routing repair on with the flow of commit
`f91c659`, which repairs hold through the partition's early views at both
corners and adds repeaters on long wires into the partitions' inputs.
Sign-off judges both levels against the locked limits. The partition reads
SIGNOFF PASS (`runs/wge_part_signoff_9.rst`) and the top reads SIGNOFF PASS
(`runs/rata_wge_signoff_7.rst`), both modes, every corner, and both pass
under the release bars. Every own check passes on the same databases, flat
timing across both levels among them (`runs/own_checks_4.rst`), and the
hand-off set was collected with every row `ok` (`runs/handoff_3.rst`).

Each figure names the record in `runs/` that made it, the partition's at
commit `2f62c9c` and the top's at `f91c659`. Setup is at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast one (FF) unless the row says
otherwise, with 5% on-chip variation. Figures that rest on the memories'
typical-only views are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) | partition: setup +23.2 ps, hold +5.6 ps; top through the partition's views: setup +13.2 ps, hold +10.0 ps (`func`) and +8.8 ps (`shift`) | `wge_part_signoff_9`, `rata_wge_signoff_7` |
| core clock, flat across both levels | as above | setup +13.2 ps; hold +3.8 ps (SS) and +0.6 ps (FF), both from `drn_ready`; no pin over the slew limit; every register pin timed | `own_checks_4` |
| APB and scan shift | 100 MHz | `pclk` timed at 10 ns in `func` within the figures above; `shift` at 10 ns: setup +3.45 ns, hold +8.8 ps | `rata_wge_signoff_7` |
| port budgets | 445 ps in, 500 ps out, 5 ns APB | constrained and met in every mode and corner (sign-off's constrained and slack checks) | `rata_wge_signoff_7` |
| throughput | at most 2,200 cycles per block at depth 2, the only depth offered (requirement 4: 4,400/d) | 2,054 (`workload`), 2,056 (`padded`), 2,068 (short packs), 2,059 and 2,135 (packs of 8 to 10 blocks with 12.5% and 75% padding) | `rata_wge_signoff_7` |
| accumulator read to write-back | within 6 cycles | RTL assertion, held in every bench run at both levels | `wge_part_signoff_9` |
| SLVT share | under 32% of cells | 0.17% partition, 0.58% top, 0.22% over the engine | `own_checks_4` |
| partition utilization | 53% | 52.2% on the final database (cells, taps and macros, fill left out) | `own_checks_3` |
| top outline, channels | about 2:1, channels at most 12 um | 559.656 x 279.450 um (2.003:1), channels 11.856 to 11.904 um | `own_checks_4` |
| outlines | fixed at RTL freeze | die areas 11,413 um2 and 156,396 um2, goals met | `wge_part_signoff_9`, `rata_wge_signoff_7` |
| routing layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | as required; 0 routing, lvs and drc violations at both levels | `own_checks_3`, `rata_wge_signoff_7` |
| static IR drop at 1.25 times peak power, each rail | 3%, fed from bumps on a 50 um pitch | 2.664% VDD, 2.638% VSS, worst at (312.3, 73.5) um and (170.0, 73.5) um (estimate: memory power from typical-only figures); per level 1.872% top, 0.259% partition at peak | `own_checks_4`, `rata_wge_signoff_7` |
| cells | about 215,000 placed | 268,994 (8 x 29,480 in the partitions, 33,154 at the top) | `rata_wge_signoff_7` |
| scan | full scan, 18 chains at the top | all 18 chains shift on the final netlists (2,129 and 2,130 flops in each partition's pair, 4,953 and 44 at the top) | `own_checks_3`, `own_checks_4` |
| testbench, coverage, mutants | all pass | top 12 of 12 runs, partition 6 of 6; lines 99.8%, branches 99.5%; mutants 29 of 30 and 19 of 20 at the top, 29 of 30 and 19 of 20 in the partition with both testbenches (28 and 18 by the top's alone) | `rata_wge_signoff_7`, `wge_part_signoff_9` |
| sign-off | SIGNOFF PASS at both levels | partition PASS (30 passed), top PASS (30 passed, record written); under the release bars (`--release`): partition PASS (30 passed), top PASS (31 passed, record 20 of 20) | `wge_part_signoff_9`, `rata_wge_signoff_7` |

No item is pending, so the tree holds no `signoff/pending`. Known
weaknesses, among them the two surviving mutants of the top's draw, the
block rate of small packs with 75% padding and flat timing's thin hold
margin at `drn_ready`, are listed in the verification document under "Known
weaknesses". The outlines are fixed:

| level | die | core |
|---|---|---|
| `wge_part` | 130.464 x 87.480 um (11,413 um2) | 128.736 x 85.320 um (10,984 um2) |
| `rata_wge` | 559.656 x 279.450 um (156,396 um2) | 557.496 x 277.290 um (154,588 um2) |

Releases
--------

Release 1.1 adds the read-only register `PADDING` (0x24) and reads version
0x02 in `ID`. It holds `apb_prdata` and `apb_pslverr` at 0 from the first
cycle of an APB reset, and it offers lane dot depth 2 alone: the top stops
elaboration at any other `WGE_DEPTH`, because at depths 4 and 8 the engine
misses the block rate once padding is merged (`runs/padded_rate_1.rst`).
The partition is release 1.0's. The hand-off set opens with `release.txt`,
which gives each level's verdict, and every row that rests on a sign-off
that reads SIGNOFF OPEN reads `OPEN` (`runs/handoff_2.rst`). The set's
`shift` constraints are resolved with the clock gates passing the clock, as
sign-off times them, and its own timing matches sign-off's in every row
(`runs/handoff_3.rst`). The release notes are in `doc/release_notes.rst`.

Release 1.0 is commit `bde0a7c`, built and signed off from a fresh clone
(`runs/release_1_0.rst`).

ECO 1 first made release 1.1's RTL change on release 1.0's final top
database. That layout failed sign-off's `routing` and `drc` checks
(`runs/rata_wge_eco1_1.rst`), and release 1.1 is a new layout of the top
instead. ECO 1's patches, stages and configuration (`eco/`, `flow/eco1/`,
`designs/rata_wge_eco1.json`, `signoff/rata_wge_eco1.toml`) stay in the
tree outside the build and CI, and run at commit `87a0c1a`.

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
| `make ci` | the test command (about 16 minutes on 7 threads): model and script tests, the case check, both formal proofs' quick tasks, the partition testbench and white-box test, `signoff run --only lock,design,bench,coverage,mutants,faults` on the top, the partition flow through placement with its floorplan check, top synthesis, and `signoff run --early` on both levels |
| `make views` | both levels from the RTL to GDS and their timing views (about three hours on 8 threads) |
| `make signoff` | `make views`, then `signoff run` on the partition and the top, the own checks (`scripts/own_checks.sh`) and the hand-off set |
| `make handoff` | collects the hand-off set into `build/handoff/` with its manifest and `release.txt`; fails when a sign-off or own-check result is missing or was made from another database, and when a sign-off reads SIGNOFF OPEN, whose open items `release.txt` then lists and whose rows read `OPEN` |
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
| `doc/release_notes.rst` | releases 1.1 and 1.0: contents, figures, known limitations, estimates |
| `eco/README.rst` | ECO 1, which runs at commit `87a0c1a`: the patches and the stages that built them into release 1.0's top |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/` | the run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |
