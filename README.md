Rata-WGE
========

Rata-WGE is the weight-gradient engine of one compute tile of a language-model
training accelerator. It accumulates dW = X<sup>T</sup> dY over packed training
sequences into a 64 x 128 FP32 tile. X arrives as FP8 E4M3 and dY as FP8 E5M2,
feature-major, 16 tokens per beat. Padding tokens are dropped and the survivors
compacted into dense 16-token blocks, which eight hardened partitions
(`wge_part`, 8 rows each) accumulate with exact group sums and IEEE FP32
additions. The engine is built in ASAP7 at 900 MHz as a shared top (`rata_wge`)
and eight partition instances.

![Top after detailed routing](runs/rata_wge_route_8.png)

*The top `rata_wge` after detailed routing: its cells (red) in the north
strip, the channels and the spine, between two rows of four partitions; the
broadcast column buffers line the strip's lower edge (run record
`runs/rata_wge_route_8.rst`).*

Status
------

All figures are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner for hold, with 5% on-chip variation, unless the row says otherwise. The
run column names the record in `runs/` that made the figure.

| target | required | measured | run |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) | partition signed off: setup +23.2 ps, hold +5.6 ps; top in sign-off's timing through the partition's views (derated checks, timed at the top's slews): setup +7.5 ps, hold +1.8 ps (func and shift, every corner); flat across both levels: setup +7.5 ps (func SS, as through the views), hold +6.3 ps at the slow corner and +1.8 ps at the fast one (func and shift; +3.6 ps inside a partition), every register's data pin timed, no pin over the slew limit | `wge_part_signoff_3`, `rata_wge_route_8` |
| throughput, sustained run | 1,100 cycles per block at depth 4 | 2,054 at depth 2 (a block is 2,048 cycles by construction); 1,030 at depth 4 | bench `workload` (RTL) |
| partition utilization | 53% | 52.2% on the final database (flow's final report, fill left out) | `wge_part_signoff_3` |
| top outline | about 2:1, channels at most 12 um | 559.656 x 279.450 um (2.003:1), channels 11.856 to 11.904 um | `rata_wge_place_2` |
| partition outline | fixed at RTL freeze | die 130.464 x 87.480 um (11,413 um2), core 128.736 x 85.320 um (10,984 um2) | `wge_part_route_2` |
| IR drop at 1.25 x peak, each rail | 3% (2.1% top, 0.3% partition) | partition 0.259% VDD / 0.241% VSS at its workload power (sign-off ir, fed at its pins); top 1.872% VDD / 1.870% VSS (sign-off ir, fed at the bumps, 427.6 mW at TT) | `wge_part_signoff_3`, `rata_wge_route_8` |
| SLVT share | under 32% of cells | 0.17% partition, 0.25% top, 0.18% over the engine | `own_checks_1` (`scripts/own_checks.sh` on the final databases of `rata_wge_route_8`) |
| cells | about 215,000 placed | 268,178 (8 x 29,480 partition cells and 32,338 top cells, routed) | `sizing`, `wge_part_signoff_3`, `rata_wge_route_8` |
| routing layers | M1 to M6 partition, M1 to M7 top | partition routed on M1 to M6, 0 violations; top routed on M2 to M7, 0 violations (0 left by the router after 25 passes) | `wge_part_signoff_3`, `rata_wge_route_8` |
| scan | 2 chains a partition, 18 at the top | partition: 2,129 and 2,130 flops shift; top: all 18 chains traced and shifted on the final database, with the partition's final netlist in each instance | `own_checks_1` (`scripts/own_checks.sh` on the final databases of `rata_wge_route_8`) |
| bench, coverage, mutants | all pass | top testbench 12 of 12 runs pass, partition testbench 5 of 5; 99.3% lines, 99.3% branches; partition mutants 96.7% and 95% with both testbenches (93.3% and 90% by the top's testbench alone, which binds at a release); top mutants 96.7% and 95%; the partition testbench on the partition's final netlist: 20 of 20 runs (5 runs, each from 3 random starts and from all ones) | `wge_part_signoff_5`, `rata_wge_signoff_1`, `own_checks_1` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks, lock compared) on a clean build of the committed flow at the frozen outline, again with the partition testbench added; again from `make signoff` in a fresh clone (28 passed, lock compared); again after the broadcast's toggle-bound assertion (27 passed), and with its planted fault caught (28 passed) | `wge_part_signoff_3`, `wge_part_signoff_4`, `clean_build_2`, `wge_part_signoff_5`, `wge_part_signoff_6` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN (29 passed with its two planted faults caught; open: goals, the locked throughput bound, which is the figure for depth 4, listed in `signoff/pending`): electrical (worst slew 263.3 ps against 320 ps), routing (0 violations, shorts and opens), lvs (0 shorts, 0 opens), drc (0 violations), slack (setup +7.5 ps, hold +1.8 ps), ir, power, clocks, crossings, structure, equiv, rtl, gatesim, faults and 15 more pass. The same in a fresh clone built from the committed files (28 passed, before the faults were listed), and again after the broadcast's toggle-bound assertion. | `rata_wge_signoff_2`, `rata_wge_route_8`, `clean_build_2`, `rata_wge_signoff_1` |

Figures that involve the register files and SRAMs rest on their
typical-only abstract views and are estimates.

The design is not signed off. The partition `wge_part` is signed off: a
clean build of the committed flow at the frozen outline gives SIGNOFF PASS
(`runs/wge_part_signoff_3.rst`), and the top is built from that partition.
The top's latest whole sign-off run (`runs/rata_wge_signoff_2.rst`, on the
layout of `runs/rata_wge_route_8.rst`) reads
SIGNOFF OPEN: every check passes except the goal on throughput, which stays
open because the locked bound of 1,100 cycles per block is the figure for
lane depth 4 and the engine is built at depth 2 (goals, below). Routing, lvs
and drc read 0 violations, timing passes in both modes at every corner
(setup +7.5 ps, hold +1.8 ps), the worst slew is 263.3 ps against 320 ps,
and the IR drop is 1.872% against 2.1%. The project's seven own checks pass
on the same databases (`runs/own_checks_1.rst`), flat timing across both
levels included (setup +7.5 ps, hold +6.3 ps slow and +1.8 ps fast).

The eighth top's run (`runs/rata_wge_route_8.rst`) built the top again from
global routing after two changes. The seventh top had failed sign-off's electrical check on 24 load pins of one
net (336.1 ps against 320 ps), which the global-route estimate had read at
226 ps; every slew repair at global route now keeps a 38% margin. And the
partition's and the top's timing views now come with early copies for hold
(`_min`): `write_timing_model` writes the latest arrival at each output
only, which made the seventh top read hold from a partition's outputs 13 ps
better through the views than flat. The top's final timing report and its
views read the partition's early copies; sign-off takes one view a corner
for a macro, so its hold through the partitions' outputs stays the late
view's (+20.7 ps at the slow corner where flat timing reads +6.3 ps), and
flat timing judges those paths. Every stage of both levels in the build
folder matches the committed files (`make THREADS=8 handoff` skips them
all).
`make THREADS=8 handoff` and then `make THREADS=8 signoff` in a fresh clone
with an empty build folder (`runs/clean_build_2.rst`) built both levels from the RTL to GDS and the
hand-off views in 2 h 56 min, with the same DEF, netlists, views and SPEF as
the working build and the same GDS apart from its timestamps. It gave SIGNOFF
PASS on the partition, SIGNOFF OPEN on the top with only the goal open, and
all six of the project's own checks passed.

**RTL freeze.** The RTL is frozen at commit `750ca2f` ("Free a drain slot one
cycle after it leaves"). A later RTL change needs a reason from a report, a
review finding or a failing test. One change has been made since: the
broadcast's assertion of the bus coding's toggle bounds, which the review
finding on bus-invert coding calls for as its bench cover. Synthesis drops
assertions, and the top's netlist from the changed RTL equals the frozen one
byte for byte. The outlines are fixed from here on:

| level | die | core |
|---|---|---|
| `wge_part` | 130.464 x 87.480 um (11,413 um2) | 128.736 x 85.320 um (10,984 um2) |
| `rata_wge` | 559.656 x 279.450 um (156,397 um2) | 557.496 x 277.290 um (154,588 um2) |

The engine is built at lane depth 2, the legal depth nearest the planned
215,000 cells (`runs/sizing.rst`). A block therefore takes 2,048 cycles, and
the sign-off goal of 1,100 cycles per block, which is the figure for depth 4,
is listed as open in `signoff/pending`.

Using the repository
--------------------

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every result), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, SymbiYosys with Z3 and
ABC, KLayout, and Python 3.11 with pytest. The ASAP7 kit must be in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command (about 10 minutes): model tests, tests of the flow's own scripts, case check, the partition testbench (`signoff run signoff/wge_part.toml --only design,bench,coverage`), encoder proof, `signoff run --only lock,design,bench,coverage,mutants,faults` on the top, partition flow through placement with the floorplan and scan check, top synthesis, and `signoff run --early` on both levels |
| `make part-place` | synthesis, floorplan, grid, scan and placement of `wge_part` into `build/wge_part/` |
| `make part-final` | the partition on to clock tree, routing, fill, GDS, extracted timing and its views for the top |
| `make top-place` | the top with eight routed partitions through detailed placement, into `build/rata_wge/` |
| `make top-eco` | the top on to clock tree, global and detailed routing, a repair that reroutes only the nets the router left with violations (every other wire held), and a timing and slew ECO on the routed database that only swaps cells between the R, L and SL flavours, which share one layout |
| `make top-final` | the top on from the ECO to fill, GDS and extracted timing |
| `make handoff` | the top's views per corner (late, and early `_min` copies for hold) and the hand-off set in `build/handoff/`: GDS, LEF, Liberty, netlists, SPEF and SDC |
| `make signoff` | both levels to GDS, `signoff run` on the partition and then the top, then `scripts/own_checks.sh` |
| `scripts/flat_timing.sh` | flat timing across both levels in `sta` from sign-off's netlists and parasitics, both modes, slow and fast |
| `scripts/draw_layout.sh` | a small picture of a database, with a global-routing congestion report on top |
| `scripts/draw_window.py` | a picture of a small window of a GDS on M6, V6 and M7, with one box marked (run with a Python that has the klayout module) |
| `make top-ir-placed` | the top's static IR estimate from the bump map on the placed database |
| `scripts/xcheck.sh` | four-state Icarus run: no control output is unknown after reset |
| `scripts/scan_shift.sh` | shifts patterns through every scan chain of a stitched netlist |
| `scripts/part_gate_bench.sh` | the partition testbench's five runs on the partition's final netlist in Verilator, each from three random starts and from all ones |
| `python3 scripts/vt_share.py` | SLVT share of each level and of the whole engine |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` |

Every stage records a hash of its inputs, so a stage is rebuilt when the
content of a file it reads changes, not its date. `THREADS` (default 8) pins
the thread count.

Documents
---------

| document | contents |
|---|---|
| `doc/specification.rst` | the design: units, partition link, schedule, clocks, resets, floorplan, grid, budgets |
| `doc/interface.rst` | ports, streams, registers and resets, enough to verify from |
| `doc/integration.rst` | integration notes: pin order, views, constraints, scan |
| `doc/verification.rst` | reference model, testbench runs, figures, formal proof |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/` | run table and a record of each run that decided something |
