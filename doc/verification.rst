Verification
============

The engine is verified at the top level by one self-checking testbench,
``tb/rata_wge_tb.sv``, written from the interface specification. Its expected
results come from the reference model, ``model/wge_model.py``, which computes
every tile bit for bit. The partitions are tested where they stand, inside the
top, and one partition is also tested alone by its own testbench,
``tb/wge_part_tb.sv``.

Reference model
---------------

The model implements the interface specification in plain Python with exact
integer arithmetic: FP8 decoding, the group sum rounded once to FP32, the FP32
addition, the descriptor rules, compaction, the raw and dense beat orders and
the drain order, for d = 2, 4 and 8. Its own tests run with
``python3 -m pytest model/``.

``python3 model/gen_cases.py`` writes the testbench's cases into
``tests/cases/``. Each case folder holds the descriptors, the raw ingress beats,
the expected drain beats and a short table of counts (packs, blocks, expected
``ERROR`` bits). ``python3 model/gen_cases.py --check`` regenerates them into a
temporary folder and fails if a committed file differs.

Testbench runs
--------------

You select a run with a plusarg. The testbench drives ``clk`` at the period it
is given and ``pclk`` at 10 ns (10.043 ns in ``apb`` and ``reset_apb``, so that
its phase against ``clk`` sweeps) with a phase that differs from run to run.
Every run checks each drain beat and ``drn_last`` against the model, checks
that no port transfers while the core is in reset, and has a watchdog. From the
first APB reset on, it checks in every ``pclk`` cycle that ``apb_prdata`` and
``apb_pslverr`` are 0 while ``apb_pready`` is 0. It ends with ``BENCH PASS``
or reports ``BENCH FAIL``.

=====================  ==========================================================
run                    what it exercises
=====================  ==========================================================
``workload``           one pack of 16 dense blocks of finite random operands,
                       ingress at full rate, drain always ready; prints
                       ``FIGURE cycles_per_block``; also the peak-power run
``padded``             padding, short final blocks, the 15/16/9 pack, early
                       padding; prints ``FIGURE cycles_per_block_padded``;
                       then two streams of three packs of 8, 10 and 10 blocks
                       with 75% and 12.5% padding in runs between kept runs
                       (case ``padding_runs``), each held to 4,400/d cycles a
                       block; prints ``cycles_per_block_padded75`` and
                       ``cycles_per_block_padded12``
``special``            NaN, infinities, zeros, subnormals and the largest values
``backpressure``       random gaps on every input stream and random drain
                       back-pressure with long stalls
``short_packs``        back-to-back packs of one and two blocks at full rate
``empty``              an all-padding pack between two normal packs
``desc_errors``        every descriptor error rule, pack by pack
``apb``                every register, unmapped offsets, enable mid-pack, phases
``reset_core``         ``rst_n`` alone in mid-traffic with an APB access waiting
``reset_apb``          ``presetn`` alone in mid-traffic and mid-access; then
                       ``presetn`` swept across the answer of a ``CTRL`` read,
                       at 10 offsets of one ``pclk`` cycle in each of 8 phase
                       bins against ``clk``, with ``CTRL`` read back after
                       each reset
``reset_both``         both resets from random start states
``stall_sweep``        the engine stalled at every beat position: a pack with
                       the ingress paced to one beat in 21 cycles, then eight
                       short packs with the drain held before every beat
                       position of a tile
=====================  ==========================================================

In ``stall_sweep`` the ingress waits 20 cycles after each accepted raw beat,
and 170 cycles after one beat of each 192-beat period, at a position that
moves by 67 beats from period to period. A period then takes over 4,000 cycles
against a block's 2,048, so the engine waits for every raw beat and the last
dY beat of each block reaches the broadcast long after the one before it. In
the second part ``drn_ready`` is held low for 16 cycles before drain beat j of
tile t whenever j and t agree modulo 8. The eight tiles together hold the
drain before each of the 1,024 beat positions, and the drain falls behind the
next pack's accumulation, which then waits for it. ``BLOCKS`` and ``PACKS``
are read after each part.

Every run whose traffic has a fixed pace is bounded in cycles. With the
ingress at full rate and the drain always ready, the packs of ``special``,
``empty``, ``short_packs``, ``workload`` and ``padded`` must drain within two
cycles for each raw beat, 2,200 cycles for each block and 1,288 cycles for
each pack (its X chunk of 64 beats, 200 cycles of fill and its tile of 1,024
beats). In ``stall_sweep`` the paced pack must drain within 22 cycles for
each raw beat, its long holds, two blocks of 2,200 cycles and one pack's
1,288, and the held short packs within their full-rate bound plus 17 cycles
for each hold. ``padded`` also holds its measured pack to 2,200 cycles a
block, as ``workload`` does. ``desc_errors``, ``backpressure``, ``apb`` and
the reset runs keep their looser limits and the watchdog, because their pace
depends on random gaps or on segment counts that the schedule does not fix.

Throughput figures
~~~~~~~~~~~~~~~~~~

The testbench sees only the ports, so it measures a pack from its first
accepted ingress beat to its first drain beat and divides by the pack's number
of blocks. The figure therefore includes the X burst of chunk 0, the pipeline
fill and the drain latency, about 80 cycles per pack. ``cycles_per_block`` is
measured on the ``workload`` pack and ``cycles_per_block_padded`` on the long
padded pack of ``padded``. The testbench also prints
``cycles_per_block_short``, the spacing of the drains of back-to-back packs of
one and two blocks, in which each pack pays the X burst of its first chunk.
Each stream of ``padding_runs`` is measured from the first drain beat of its
first pack to that of its third and divided by the blocks of the second and
third, and the run fails if a stream's raw beats would not fit in the block
time at two cycles a beat, since the stream could then not test the rate.

The top accepts depth 2 alone. ``scripts/test_depth_refused.py`` (in CI)
elaborates the top with Verilator and Yosys at ``WGE_DEPTH`` 2, 4 and 8, with
empty models of the memories, and requires 4 and 8 to stop with the top's
message.

At d = 2 a block takes 2,048 cycles by construction. The specification's bound
allows 1,100/1,024 of that for conflict stalls, which is 2,200 cycles per block.

Partition testbench
-------------------

``tb/wge_part_tb.sv`` drives one ``wge_part`` at its ports as the top would.
It sends dense beats from the partition cases in ``tests/cases/``, codes every
beat onto the broadcast bus by the bus-invert rule of the specification, keeps
the top's X and dY credit counters (with a register on the returned pulses, as
at the top) and pulls announced drain beats at most once every two cycles.
Unlike the top, it also sends a block's dY beats ahead of the block's X rows,
which the credits allow and the dense beat order never does. The partition's
wait for a full X block slot is therefore exercised at the first block after
reset, at pack boundaries and at block boundaries.

You select the beat order with ``+test``, the case with ``+case``
(``part_mixed`` by default) and the partition index with ``+part``. Sign-off
appends ``+period_ns``.

==========  ================  =========  ================================================
``+test``   ``+case``         ``+part``  what it exercises
==========  ================  =========  ================================================
``dense``   ``part_mixed``    0          the dense beat order at full rate, every drain
                                         beat pulled as soon as it may be
``x_late``  ``part_mixed``    5          each block's X beats behind 1 to 8 of its own
                                         dY beats (8 for the first block), some own rows
                                         split around further dY beats, X beats of all
                                         64 features, random drain gaps of up to 1,200
                                         cycles
``x_late``  ``part_special``  2          the same order on NaN, infinities, signed zeros,
                                         subnormals, ties and the largest values
``random``  ``part_mixed``    7          random interleaving with idle cycles, other
                                         partitions' X rows at random, one own row held
                                         behind up to 8 dY beats in about half the
                                         blocks, invert lines chosen at random, drain
                                         gaps of up to 2,500 cycles, and ``rst_n``
                                         asserted in mid-traffic after 15,000 cycles,
                                         after which the case is sent again
``random``  ``part_special``  3          random interleaving on the special values
``x_late``  ``part_cancel``   4          the ``x_late`` order on group sums that cancel
                                         in pairs and on products 21 to 28 binades below
                                         a large one, so every lane's FP32 adder meets
                                         deep cancellation and operands shifted out
                                         into its guard and sticky bits
==========  ================  =========  ================================================

Every run compares each drained FP32 value with the model's, in column order,
and checks that ``dr_valid`` is 1 exactly two and three cycles after each pull
and ``dr_data`` is 0 in every other cycle. It also checks that at most two
announced beats wait to be pulled, that no credit pulse comes back for which
no beat was sent, that the credits end at 2 and 8, and that the outputs are
quiet in reset once the reset has had 12 cycles to act. A run stops at the
first failure with ``BENCH FAIL``. It also fails when nothing moves for 10,144
cycles (three blocks and 4,000 cycles) or when it exceeds its watchdog. Each
run takes well under a second in Verilator.

The testbench observes the partition at its ports alone and binds nothing
into it, as sign-off's bench rule requires. The bank traffic is checked by a
separate white-box test (see Bank-traffic test).

The testbench is registered as an extra bench in ``signoff/wge_part.toml``.
Note that sign-off's bench and gate-level checks run only the top's
testbench. The partition testbench runs in the coverage and mutant checks,
so ``scripts/ci.sh`` runs the partition's design, bench and coverage
checks. All six runs pass. On the gate level, ``scripts/part_gate_bench.sh``
runs the same runs on the partition's final netlist (see Own checks). The
first five on their own reach 269 of the 271 lines that sign-off counts in
the partition, and miss the same two lines of the FP32 adder as the top's
testbench.

Each of these was seen to fail:

* A copy of ``part_mixed`` with one expected value changed in its last bit.
  The ``x_late`` run on partition 5 stopped with ``BENCH FAIL: pack 2 column
  77 row 6 (tile row 46): drained 48cd9bf1, expected 48cd9bf0 (cycle
  13688)``, and sign-off's coverage check failed on it.
* A copy of the testbench that ignores the X credit, so that X rows overwrite
  a slot still in use. Three ``random`` runs on partition 7 stopped on an
  assertion in the partition's sequencer. With assertions left out, two
  drained wrong values (``pack 1 column 48 row 0 (tile row 56): drained
  c654db2d, expected c81ff7e5``) and one stopped on the progress check.
* A copy that holds each block's X beats behind 9 of its dY beats, one more
  than the dY credits. The ``x_late`` run on partition 5 stopped with
  ``no progress for 10144 cycles; X credits 2, dY credits 0``.

Bank-traffic test
~~~~~~~~~~~~~~~~~

Bank reads are part of the power that the IR figure rests on, so the
partition's bank traffic is checked against the schedule by a white-box
test that sign-off does not run. ``tb/wge_part_whitebox_tb.sv`` instantiates
the partition testbench unchanged and binds a monitor to the bank macro's
module (``fakeregfile_128x64``), which samples its read and write enables
and addresses at each falling edge. In every cycle the four banks are read
together for one lane window (columns 4w to 4w+3) or one drain column, or
not at all, and written together for one window. Each window of a block
takes 8G lane-read cycles (56 instead of 64 in the first block of a pack,
which reads nothing in group 0) and 8G write-back cycles, in window order.
The drain reads columns 0 to 127 in order, only after the pack's last
write-back has landed, and a lane of the next pack reads window w only after
columns 4w to 4w+3 were drained. When the testbench has finished, each
macro's reads must equal the schedule's total (15,744 for ``part_mixed``:
15,104 lane reads and 640 drain reads). The monitor counts only while the
testbench's checks are armed, so a reset in mid-traffic starts its count
again.

``scripts/part_whitebox.sh`` builds the test in Verilator with the
partition's RTL (the files of ``designs/wge_part.json``), the register
files' models and the kit's clock-gate cell, and runs the six runs that
``signoff/wge_part.toml`` lists for the partition testbench. A run passes
when the testbench prints ``BENCH PASS`` and the monitor's last line is
``WHITEBOX PASS``. The script fails when a tool or file is missing, the
build fails, or any run fails. All six runs pass, in under 10 s.

The monitor's checks failed, while they were part of the partition
testbench, on copies of the RTL with the accumulate pipeline's busy flag
inverted (``pack 0: drain read of column 0 with 4 lane write-backs of the
pack still to land``), with the first block's group 0 reads not skipped
(``window 0: banks read in 64 lane cycles, expected 56``), with the wait for
the drain removed and with the drain starting at column 1. As the white-box
test, all six runs failed on a copy of the project with bank 3's read
enable held at 1 (``WHITEBOX FAIL: 1 of the 4 banks read columns
00000000000000000000000000000001 in one cycle (cycle 12)``), and on a copy
of the test without the binding (``lane reads ended in block 0 window 0,
expected 8 blocks``, followed by ``bank probes on 0 macros, expected 4``).
The script also stopped with ``part_whitebox: FAILED: verilator is not on
PATH`` and ``no file tb/wge_part_whitebox_tb.sv`` when those were missing.

``part_cancel`` was added for two mutants that no run caught, each a
one-bit change in one lane's FP32 adder: a bit of the leading-zero count of
lane 3 and the sticky contribution of bit 22 of lane 2's shifted operand.
On sign-off's mutant builds its ``dense``, ``x_late`` and ``random`` runs
stopped on both, for example ``pack 0 column 7 row 1 (tile row 9): drained
3b450000, expected 3b460000`` and ``pack 2 column 2 row 7 (tile row 15):
drained b7a00000, expected b8a80000``, and passed with no mutant selected.

Formal proof
------------

``formal/bus_invert.sby`` proves with SymbiYosys, for the broadcast encoder,
that decoding returns the data and that no beat toggles more than 16 of a data
segment's 33 lines, 4 of the header's 9 lines, or 69 of the bus's 142 lines.
The broadcast (``rtl/top/wge_top_broadcast.v``) also asserts these bounds on
its bus registers in every cycle once a reset has armed its checks, so every
bench run checks them on the bus that the partitions see.

``formal/top_sequencer.sby`` proves, for the partition's sequencer under the
top's beat order, that ``start`` is the same with the two arms of the
new-block choice (``window_end ? block_end : ~in_block``) swapped. The
partition's datapath and drain are cut, so their outputs are free, and the
environment states the top's behaviour as assumptions: a block's dY beats
follow all its X beats (specification, "Dense beat order"), the credits of 2
X block slots and 8 dY entries with the top's register on returned pulses
("Credits"), the coded header with lines held between beats ("Broadcast"),
the power-up reset, no beat in the two cycles after it, and a constant
``part_id``. The proof passes by k-induction (z3) with 24 helper
invariants. Without the beat-order assumption the check fails at step 12
(task ``unordered``, which expects the failure), and the cover task reaches
a started window at step 76, so the assumptions are not contradictory. A
core reset in mid-traffic is not modelled. Until such a reset reaches the
partition, two cycles after the top, the partition sees no new beat, as in
a stall, and the reset then clears every register that the checks read.
CI runs the prove and ``unordered`` tasks, and ``make formal`` runs all
three.

Own checks
----------

These scripts cover what the sign-off command does not measure. Each exits
with an error when it fails or cannot run.

===============================  ===============================================
script                           check
===============================  ===============================================
``scripts/xcheck.sh``            Icarus run of the RTL from an all-X state with
                                 both resets at their minimum lengths: no
                                 control output is X or Z afterwards
``scripts/part_gate_bench.sh``   the partition testbench's runs, as
                                 ``signoff/wge_part.toml`` lists them, on the
                                 partition's final netlist in Verilator, each
                                 from three random starts and from all ones,
                                 with the kit's cell models (written for
                                 Verilator by ``tb/gate/kit_cells.py``) and
                                 the register files' models
``scripts/scan_shift.sh``        traces every chain of a stitched netlist and
                                 shifts patterns through it with
                                 ``test_mode`` and ``scan_en`` at 1
``scripts/vt_share.py``          SLVT share of each level and of the engine,
                                 against the limit of 32%
``scripts/check_floorplan.tcl``  the partition against its floorplan and
                                 scan targets: utilization (the placed band, or
                                 53% on the final database with fill left out),
                                 macro orientation and keep-outs, pin edge,
                                 routing layers, chains
``scripts/flat_timing.sh``       both levels' final netlists in ``sta``, with
                                 sign-off's extracted parasitics of the top and
                                 of each partition instance, in ``func`` and
                                 ``shift`` at the slow and fast corners, one
                                 session each: setup, hold, hold inside a
                                 partition, every net that has loads
                                 annotated (tie cells and unloaded drivers
                                 are counted apart), every register's active
                                 data pin timed (``SI`` in ``shift``, ``D``
                                 in ``func``), and every pin against
                                 its cell library's slew limit, the
                                 partitions' own cells behind their pins
                                 included. In ``shift`` it holds each scan
                                 flip-flop's ``SE`` pin at 1 in place of the
                                 ``scan_en`` port: with the port held,
                                 OpenSTA passes no rising edge through a
                                 clock gate whose ``SE`` is 1, and the
                                 registers behind the gates go untimed
``scripts/check_floorplan.tcl``  the top against its layout targets: pin sides
(top)                            (ingress, descriptor and drain on the north
                                 edge, the rest on the south), the north and
                                 south pin order and offsets against
                                 ``flow/rata_wge/pin_order.txt``, macro
                                 orientations (no 90-degree turn), channels
                                 and spine gaps at most 12 um, outline 2:1
                                 within 1%, no signal metal above M7, supply
                                 pins, and the 18 chains with their clocks
``scripts/combined_ir.py``       static IR drop of both levels together at 1.25
                                 times the peak run's power, each rail against
                                 3%: the top's drop at each partition (fed from
                                 the bumps) plus the partition's own drop map,
                                 placed by the instance's orientation, and the
                                 worst drop in each bump's region
``scripts/own_checks.sh``        runs all of the above on the final layouts,
                                 with the 18 chains of the top
===============================  ===============================================

``make signoff`` builds both levels to GDS and their views, runs
``signoff run`` on the partition and then the top, then
``scripts/own_checks.sh``, and collects the hand-off set (``make
handoff``). The top's floorplan stage also stops the build when its outline
or macro orientations are off, and the top's layout check judges them again
on the final database. ``OWN_CHECKS_ONLY`` names the checks to run (for example
``OWN_CHECKS_ONLY="combined_ir flat_timing"``, the two that read sign-off's
outputs, after a later sign-off run), and the script fails when it names
none. No clock-pin slew script
is needed, because the constraints set no limit on clock-path slew and
sign-off's clocks check measures the slew at every register's clock pin.

Each was run once on a damaged input and failed: ``xcheck.sh`` on a copy of
the core registers without the enable's reset, ``part_gate_bench.sh`` on a
copy of the partition's final netlist with one ``XNOR2`` of lane 0's FP32
adder (``_41314_``, on ``exponent_up_two[1]``) made an ``XOR2`` (0 of 20
runs passed; the ``dense`` run drained ``c4ae3208`` where the model expects
``c5b76208``), ``scan_shift.sh`` on netlists
with a cut, a swapped and a disabled chain, ``vt_share.py`` with its limit set
below the measured share, and ``check_floorplan.tcl`` on databases with a
macro turned R90, a pin on the north edge, a wire on M7, a cut chain, a
shrunk core, and 1,200 extra buffers in the final partition (57.0% against
53%), and ``flat_timing.sh`` with every tenth net cut from the partition's
SPEF of both corners (23,728 nets without parasitics), and with the shift
SDC's ``scan_en`` constant kept at the port (``FLAT_SHIFT_PORT_CASE=1``):
14,576 of the 39,023 scan inputs untimed in ``shift`` at both corners, on
the final databases of run ``rata_wge_repair_1``. Its slew check failed
on the third top's sign-off outputs (``func``, slow corner), on the same 4
pins that sign-off's electrical check had listed (worst ``wire9768/A`` at
710.33 ps). ``flow/scripts/derate_checks.tcl``, which writes the derated
input checks into both levels' timing views, stopped on a damaged copy of the
partition's slow view: a check value changed from -43.10766 to -40.00000
("timed -43.10767 ps, the model wrote -40.00000") and one with a letter in
it ("unread setup fall value at bc_data[0]"). ``flow/scripts/min_arcs.tcl``,
which writes the views' early copies, stopped on a copy of the partition's
slow view whose ``dr_data[13]`` rise entry at 2.88 fF had been moved 10 ps
("timed late 313.22622 ps, the model gives 319.34394 ps at 4.00000 fF") and
on one with a letter in an entry. It reads each table only at the port net's
own load (4 fF here), so an entry away from it goes unchecked: a copy with
the 1.44 fF entry moved 5 ps passed an earlier version that read the tables
the same way. The partition's
floorplan stage stops when the netlist needs a larger core than the frozen
outline, as it did with a frozen core set 7.8 um narrower. The top's layout check failed on copies of the top's final database with
``ing_data[5]`` moved 0.48 um east, with ``u_part3`` turned R90, and with
two lines of the pin-order file swapped or the file missing, and
``scripts/test_check_floorplan_top.py`` runs it on 22 more bad databases and
pin-order files. ``combined_ir.py`` failed when pointed at an older partition
sign-off, whose GDS differs from the one in the top, and
``scripts/test_combined_ir.py`` runs it over 3%, just under it, in each
orientation and on nine bad or missing inputs.

Planted faults
--------------

Five of these failures are repeated by sign-off's faults check at every
whole run, which plants each fault in a copy of the project and its build
and requires a test that passes on a clean copy to fail on it. The faults
are in ``tests/cases/faults/``, listed as ``[[fault]]`` entries:

===========================  ===========================================  =========================
fault                        planted                                      must fail
===========================  ===========================================  =========================
``bus_invert_count_bit``     bit 5 of every bus-invert encoder's toggle   the top's bench (the
                             count held at 1                              broadcast's assertion)
``core_regs_enable_reset``   the core registers' enable no longer         ``scripts/xcheck.sh``
                             cleared by the reset
``padding_counts_tokens``    the padding count adding the pack length N   the top's bench
                             in place of N - T
``apb_prdata_ungated``       ``apb_prdata`` wired straight from the       the top's bench (the APB
                             bridge, without the APB reset gate           output monitor)
``gate_adder_xor``           the first ``XNOR2`` of lane 0's FP32 adder   ``scripts/part_gate_bench.sh``
                             in the partition's final netlist made an
                             ``XOR2``
===========================  ===========================================  =========================

The first four are in ``signoff/rata_wge.toml`` and need only the sources,
so ``scripts/ci.sh`` runs them with the top's function checks; a run of
``signoff run signoff/rata_wge.toml --only faults`` caught all four in
167 s. The fifth is in ``signoff/wge_part.toml`` and
needs the partition's final netlist, so it runs only with a built
partition: ``signoff run signoff/wge_part.toml --only faults`` caught it
(``part_gate_bench: FAILED``) in a run of 316 s. A changed last bit of an
expected value of ``part_mixed`` was also tried in that run, as a fault for the
coverage check, which runs the partition testbench: the ``dense`` run
failed on it (``drained 45f918d9, expected 45f918d8``), but the faults check
counts a run that fails inside the coverage check as an error of that
check, not as a failed item, so it is not listed.

Known weaknesses
----------------

Small packs with much padding can exceed the block-rate bound. With 75%
padding in kept runs of 1 to 3 tokens, streams of packs of two and three
blocks read 2,138 to 2,203 cycles a block, and one of twelve went over 2,200
(run ``padded_rate_1``), because each pack pays its first chunk's X beats and
the residues' flush at the compactor's pace. The committed streams use packs
of 8 to 10 blocks and read 2,135.

The mutant draws of both levels pass their bars. The partition's draw, with
both testbenches, catches 29 of 30 and 19 of 20 in control logic, and 28 of
30 and 18 of 20 by the top's testbench alone, which is what counts at a
release. Its two survivors are bank 3's read enable held at 1 and the
accumulate pipeline's busy flag inverted. The first adds bank reads whose
data no output uses. The second starts the drain a few cycles early, before
the last window's write-backs (columns 124 to 127) have landed, while the
drain reads column 0 first and reaches those columns over a hundred cycles
later, so every drained value is still right. Neither shows at the
partition's ports, and the bank-traffic test stops on both. The top's draw
catches 29 of 30 and 19 of 20. Its two survivors stay listed:

* The condition of the sequencer's new-block choice (``next_new_block``)
  inverted, in partition 1. The top always delivers a block's X rows before
  its first dY beat, so the X slot check decides nothing when the top drives
  the partition. ``formal/top_sequencer.sby`` proves that the partition's
  ``start`` is the same with and without the change under the top's beat
  order and credits (see Formal proof). Sign-off's own analysis of the
  mutant does not finish, so its draw still counts it.
* Bit 5 of a bus-invert encoder's toggle count stuck at 1. It changes which
  segments are inverted, and so which lines toggle, but every partition
  decodes the same data. The formal proof of the toggle bounds and the
  broadcast's RTL assertion of the same bounds both catch it (the
  ``workload`` run stops on the assertion after 132 ns, and sign-off's
  faults check repeats that with the planted fault ``bus_invert_count_bit``).
  Sign-off simulates its mutants without assertions, and the bench cannot
  count the toggles itself: the bus lies inside the design, where sign-off's
  rule keeps a bench out, and its flattened mutant netlist has no name for
  the bus lines.

Sign-off's mutant check was also run with ``--seed 2`` and ``--seed 3`` at
both levels (run ``mutants_review_2``). Every draw passes both bars:

========  =======  ============  ============
level     draw     all           control
========  =======  ============  ============
rata_wge  default  29 of 30      19 of 20
rata_wge  seed 2   26 of 30      17 of 20
rata_wge  seed 3   29 of 30      16 of 20
wge_part  default  29 of 30      19 of 20
wge_part  seed 2   28 of 30      18 of 20
wge_part  seed 3   28 of 30      19 of 20
========  =======  ============  ============

The top's second draw read 25 of 30 before ``stall_sweep``, which catches
its block-count mutant (``BLOCKS`` read 320 after 16 blocks). That mutant
counts the cycles in which a block's last dY beat waits to be sent, which
is exactly one a block unless the ingress falls behind the engine.
``part_cancel`` catches two mutants of the partition's FP32 adders. The
survivors that remain change only the coding of the broadcast bus (the
broadcast's RTL assertion of the toggle bounds stops the ``workload`` run on
each), register-file reads that no output uses, the write clock edge of an X
buffer slot that is not read at the time, the drain's start by a few cycles,
registers that a reset of 32 cycles clears through their inputs, a segment
start that every idle cycle of the mask generator clears anyway, a reset
bypass for scan mode or the arming of RTL assertions, bit 31 of ``BLOCKS``,
the rate within the bound of 2,200 cycles a block, or the sequencer's
new-block and drain-wait choices where the top's beat order or an earlier,
stricter check decides. The run record gives each survivor with its reason.

The bank-traffic test runs outside sign-off, so what it catches counts in
no draw and at no release.

The top's clock-tree stage did not repeat run to run while it ended with an
``optimize_mirroring`` after its repairs: four runs on one placed database
at 8 threads gave three databases, and the clean build (``clean_build_1``)
therefore routed a second top, on which flat timing found setup -9.6 ps
(``func``, slow corner) from ``u_broadcast.bc_data[0]`` into
``u_part6/bc_data_q[0]`` where sign-off through the partition's views read
+9.5 ps. Both are mended in run ``rata_wge_route_7``: the stage no longer
mirrors after its repairs, and a second build of the top in the fresh clone
gave the same placed, clock-tree, routed, repaired and ECO databases byte for
byte. The 19 ps came from the views: ``write_timing_model`` writes its checks
without the SDC's derates and at 0 ps edges. The views are now timed at the
slews that the top gives the partition's pins and carry derated checks.
They hold each check as one number, so a pin whose edge is slower than the
view assumes (100 ps for data at the slow corner; 1% of the top's partition
pins are slower, up to 248.6 ps) is still read a few picoseconds kindly
there; flat timing judges it.

The seventh top (``rata_wge_route_7``) failed sign-off's electrical check on
24 load pins of ``net7495``, over the 320 ps slew limit at up to 336.1 ps,
where the global-route estimate had read 226 ps. Moving the driver into its
loads and rerouting its two nets with every other wire held as special metal
mended the slew, but the router, whose own report read 0 violations, did not
keep the new wires at the corner spacing of the held metal: sign-off's
routing check found 8 corner-spacing violations and its drc 6. The eighth
top (``rata_wge_route_8``) instead repairs slew at global route to 62% of the
limit, and its worst slew at sign-off is 263.3 ps. The route repair stage
uses the same held reroute; on the sixth and seventh tops sign-off's routing
and drc checks passed on its nets, and they are the only judge of them (on
the eighth it had nothing to do). A hold ECO that put 74 delay buffers ahead
of scan inputs and rerouted their nets the same way failed sign-off's
routing check with 42 corner-spacing violations (``rata_wge_hold_eco_1``),
so the top's hold is repaired by threshold-voltage swaps alone, which move
no wire (``rata_wge_hold_eco_2``). The top's repeater stage routes its two
repeaters' nets in the same way, and on release 1.1's top sign-off's routing
and drc checks passed on them (``rata_wge_signoff_7``).

Sign-off times a hardened partition through one Liberty view a corner, and
``write_timing_model`` writes each clock-to-output table from the latest
arrival. Sign-off therefore reads hold from the partitions' outputs kindly,
by about 14 ps at the slow corner: +20.7 ps on the eighth top's worst such path,
where flat timing reads +6.3 ps and the top's final timing report, which
reads the partition's early views (``_min``, ``flow/scripts/min_arcs.tcl``),
+8.4 ps. Flat timing is the judge of those paths. The early views move each
table by one amount, read at the port net's own load; the early analysis's
smaller capacitance on that net is counted twice, which leaves them a little
earlier than the partition is, the safe side for hold. The top's routed ECO
repairs hold through the early views at both corners. On release 1.1's first
layout it had repaired the fast corner alone, through the late views, and
flat timing read -1.5 ps at the slow corner on the drain link out of
``u_part1`` (``own_checks_3``), where the early view read +1.9 ps; repaired at
both corners, that link reads +6.9 ps flat (``own_checks_4``). On that
path the early view read 3.4 ps more slack than flat timing, so the ECO's
target of 10 ps leaves such paths a few picoseconds in flat timing.

Gate simulation and the bench's reset runs start from random states. RTL
assertions are therefore armed only at the end of a reset of at least eight
cycles.

``scripts/own_checks.sh`` ran on release 1.1's final databases (run
``own_checks_4``), in parts so that the checks that read sign-off's results
followed the top's sign-off; the partition's four checks, whose inputs had
not changed, stand from run ``own_checks_3``. All nine pass. The partition's
scan shift passes through its 2 chains and the top's through all 18. The
four-state run passes, the partition testbench passes all 20 of its runs on
the partition's final netlist, and the partition's floorplan check reads
52.2%. The top's layout check passes, and the combined IR drop at 1.25 times
peak power is within 3% on both rails. The SLVT share is 0.17% in the
partition, 0.58% at the top and 0.22% over the engine. Flat timing reads
setup +13.2 ps in ``func`` at the slow corner, the same as sign-off, hold
+3.8 ps at SS and +0.6 ps at FF, no pin over the slew limit and no untimed
register pin. Every stage's stamp in the build folder matches the committed
files.

Both worst flat hold figures are on one path, from the port ``drn_ready``
into ``u_drain.drn_valid``, which sign-off reads as +11.1 ps at FF. The
port's budget counts from the mean clock arrival at the block's registers,
and the flat session counts the partitions' registers too, whose clock
arrives about 10 ps before the top's, so it times that hold from an earlier
reference. Neither figure is wrong for its own reference; the margin is the
thinnest in flat timing.

The timing from the hand-off set alone (``scripts/handoff_timing.py``) read
0.38 ps more ``shift`` hold at FF than sign-off on release 1.1's first
layout (run ``handoff_2``). The kit's clock gates time the clock under the
condition ``(ENA) + (!ENA * SE)``, which OpenSTA does not pass with ``SE``
held at 1, so in ``shift`` mode the set's resolution counted fewer registers
in the mean clock arrival and referred ``rst_n``'s budget to another
register. The resolution and the comparison now read the sequential views
without that condition (``scripts/icg_liberty.tcl``), and the rows agree
(run ``handoff_3``).

Padding count
-------------

The checks of ``PADDING`` are in ``tb/rata_wge_tb_padding.svh`` and run in
every plusarg run: after the drained packs, between reads during traffic,
after core resets and in the register-crossing runs. Sign-off's fault entry
``padding_counts_tokens`` (the count taking N instead of N - T) is
caught by the bench. These points are open:

* The upper bound of the mid-traffic window check (packs whose last
  descriptor was accepted) has not been seen failing on its own.
* The wrap of ``PADDING`` at 2\ :sup:`32` is tested in the model only.
* The four-state testbench checks the new ``ID`` value but does not read
  ``PADDING``.
