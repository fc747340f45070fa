Rata-WGE integration
====================

Rata-WGE is delivered as one hard block, ``rata_wge``, for a compute tile of
the training accelerator. It contains eight placed instances of the hardened
partition ``wge_part`` and is built in ASAP7 for a 900 MHz core clock. You
receive its layout, abstracts, timing views, netlists, parasitics and
resolved constraints, with its pin list, bump map and the sign-off results
that judged them. The ports and registers are specified in the document
"Rata-WGE interface", and the construction of the block in "Rata-WGE
specification". Every figure that a run produced is given once, in the
section "Results" at the end, with the record in ``runs/`` that made it.

Hand-off set
------------

``make signoff`` builds both levels, runs sign-off on the partition and then
on the top, runs the project's own checks and collects the hand-off set into
``build/handoff/``. ``make handoff`` collects the set again from the present
results. It writes the views again if they are out of date, but runs neither
sign-off nor the own checks. It empties the folder first, and it will not
touch a folder that holds files but no manifest. In the file names below,
``<corner>`` is ``slow``, ``typical`` or ``fast``.

==========================================  ================================================  ==================
file                                        contents                                          mode, corner
==========================================  ================================================  ==================
``manifest.csv``                            one row for every file of the set
``release.txt``                             the release, the commit and each level's
                                            sign-off verdict with its open items
``gds/rata_wge.gds``                        the top's layout, the partition's in its eight
                                            instances
``lef/rata_wge.lef``                        the top's abstract, supply pins on M9
``lef/wge_part.lef``                        the partition's abstract
``lib/rata_wge_<corner>.lib``               the top's timing view, late                       func, SS TT FF
``lib/rata_wge_<corner>_min.lib``           the top's early copy for the min analysis         func, SS TT FF
``lib/wge_part_<corner>[_min].lib``         the partition's views, late and early             func, SS TT FF
``lib/kit_liberty.csv``                     the kit's cell Liberty files of each corner       SS TT FF
``netlist/rata_wge.v``                      the top's final netlist, partitions as cells
``netlist/wge_part.v``                      the partition's final netlist
``spef/rata_wge.spef``                      the top's extracted parasitics                    SS TT FF
``spef/wge_part.spef``                      the partition's extracted parasitics              SS TT FF
``sdc/rata_wge_<mode>_<corner>.sdc``        resolved constraints                              func and shift,
                                                                                              SS TT FF
``pins/rata_wge_pins.csv``                  edge, position, layer and centre of every port
``bumps/rata_wge_bumps.csv``                bump map: net, centre and pad size (um)
``ir/<level>_<rail>.*``                     sign-off's static IR report, the voltage at       func, TT
                                            every instance terminal, and a drop map
``ir/combined_ir*``                         drop of both levels together at 1.25 times        func, TT
                                            peak power, and of each bump region
``power/rata_wge_power.txt``                power check of the peak-power run                 func, TT
``power/rata_wge_instances.tsv``            power of every instance in that run (W)           func, TT
``timing/<level>_<mode>_<SS|FF>_*.rpt``     sign-off's worst setup and hold paths             func and shift,
                                                                                              SS FF
``timing/flat_*.log``                       flat timing across both levels                    func and shift,
                                                                                              SS FF
``timing/summary.csv``                      worst slack of each check, level, mode, corner
``timing/handoff_sta.csv``                  timing from the set alone against sign-off
``signoff/<level>_report.json``             sign-off's verdict, figures, checks and the
                                            hashes of its inputs
``checks/``                                 logs of the checks that the collection ran
==========================================  ================================================  ==================

The manifest has one row for each file, with its contents, level, mode and
corner, the file that it was copied or made from, the commit of the checkout
and the file's SHA-256. Before it copies a file, the collection checks that
each sign-off report's input hashes match the present files, that each
netlist is the one that sign-off exported, that the top's views are newer
than its final database and SPEF, and that the top's GDS holds the partition
as drawn in its own GDS (``checks/gds.log``). The status column reads
``ok``, or ``MISSING``, ``STALE`` (made from another database, or older than
a result that it must follow), ``FAILED`` or ``OPEN``, and ``make handoff``
fails when any row is not ``ok``. A set is collected from a sign-off that reads
SIGNOFF OPEN, but it is not signed off. ``release.txt`` then says so and lists
every check of that level that did not pass, with its failed items and the
level's rows of ``signoff/pending``, and every row that rests on that sign-off
(the level's own files and those of both levels) reads ``OPEN``. A report that
reads SIGNOFF FAIL, or that does not match the present files, reads ``STALE``
with the rows copied from it, and ``release.txt`` says that the level is not
signed off. A commit that ends in ``-dirty`` was collected from a checkout
with uncommitted changes. Accept a set only when every row reads ``ok`` and the
commit is clean.

Corners and conditions
~~~~~~~~~~~~~~~~~~~~~~

Sign-off times both modes at three corners, which are those of the kit's
cell Liberty:

======  =============  ======  ===========  ==============================
corner  in file names  supply  temperature  mainly for
======  =============  ======  ===========  ==============================
SS      ``slow``       0.63 V  100 C        setup
TT      ``typical``    0.70 V  25 C         power, IR drop, clock slew
FF      ``fast``       0.77 V  0 C          hold
======  =============  ======  ===========  ==============================

Every clock has 35 ps of setup and 8 ps of hold uncertainty, and cells and
wires take 5% on-chip variation early and late. The SRAMs and register
files take 10% (section "Memory views and estimates").

ASAP7 has one set of RC rules, so sign-off's extraction is the same at all
three corners and the set holds one SPEF a level for all of them. Should
the extractions ever differ, the collection ships one file a corner instead.

Timing views
~~~~~~~~~~~~

The Liberty views are timing models written by OpenROAD's
``write_timing_model`` from the final database and its SPEF, one corner a
session, because a session with several corners loaded writes the slow
clock-to-output arcs into every view. They model the ``func`` mode. Time
``shift`` with the netlists, the SPEF and the shift constraints.

Each setup and hold check at an input is one number, valid for one pair of
edges. The views are characterized at these slews, with every data input at
a slow edge for setup and at 0 ps for hold:

=========  ======  ===========  ===========  ===========  ===========
level      corner  ``clk``      ``pclk``     data, setup  data, hold
=========  ======  ===========  ===========  ===========  ===========
top        SS      47 ps        17 ps        15 ps        0 ps
top        TT      35 ps        13 ps        11 ps        0 ps
top        FF      24 ps        9 ps         8 ps         0 ps
partition  SS      125 ps                    100 ps       0 ps
partition  TT      110 ps                    90 ps        0 ps
partition  FF      100 ps                    85 ps        0 ps
=========  ======  ===========  ===========  ===========  ===========

The top's slews are those that the SDC's ``BUFx4`` port drivers give, and
the partition's those that the top's clock tree and wires give its pins. A
slower edge at a port makes the first cell behind it slower than the view
says, so time such a port flat, with the netlist and SPEF.

Note these points when you read the views:

* The checks already include the on-chip variation of the SDC. The flow
  times each input's checks with and without the derates, matches the second
  against the model's own values and writes the first
  (``flow/scripts/derate_checks.tcl``). Do not derate the checks again. The
  delay arcs from the clocks to the outputs are written without derates, so
  that yours apply to them as to any cell.
* ``rst_n`` and ``presetn`` keep the model's check values, because their
  bound in the SDC is a ``set_max_delay`` that ignores clock latency.
* Each clock-to-output table holds the latest arrival at the output. Where
  an output is fed by short and long paths alike (``drn_valid``), the
  earliest arrival is much earlier. Each ``_min`` copy holds the same checks
  and transitions, with every clock-to-output table moved by the earliest
  less the latest arrival of that output and edge, timed in the same session
  (``flow/scripts/min_arcs.tcl``). Read it for the min analysis after the
  late view and before any timing, for example ``read_liberty -corner slow
  -min rata_wge_slow_min.lib``. A tool that takes one view a corner times
  hold from the block's outputs too kindly, by as much as the shift given in
  "Results".
* The top's final timing report and its views read the partition's early
  copies. Sign-off takes one view a corner for a macro, so its hold out of
  the partitions is the late view's, and flat timing across the hierarchy
  (``scripts/flat_timing.sh``) is the judge of those paths.

Resolved constraints
~~~~~~~~~~~~~~~~~~~~

The source constraints, ``constraints/rata_wge_func.sdc`` and
``constraints/rata_wge_shift.sdc``, use helpers of the sign-off installation
and count every port budget from the mean clock arrival at the block's port
registers. The collection reads each of them on the final database with the
clock tree propagated at one corner and writes it out resolved, in ps and fF
with its own ``set_units`` line, so that it reads without that installation.
Each budget is then referred to the clock pin of one register
(``-reference_pin``). The tree's delay differs by corner, so the register
differs too, and each file holds at its own corner only. Time with
on-chip-variation analysis and with recovery, removal and clock-gating
checks on, because these are tool settings and not part of the SDC.

The kit's clock-gate cells (``ICG*``) time the clock through the gate under
the condition ``(ENA) + (!ENA * SE)``. OpenSTA passes no rising edge through
such an arc once ``ENA`` or ``SE`` is held at 1, so in ``shift`` mode, where
``scan_en`` holds every gate's ``SE`` at 1, it leaves each register behind a
gate without a clock. Sign-off times those registers. The collection and the
comparison below therefore read the kit's sequential Liberty files without
that condition (``scripts/icg_liberty.tcl`` writes such a copy at run time
and changes no other line); read them so in OpenSTA too, or the ``shift``
files' reference registers and the registers behind the gates are not those
of sign-off.

Repeating the timing comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The collection times the top in a fresh OpenSTA session for each mode and
corner from the set alone and compares the worst setup and hold slack with
the figures in ``signoff/rata_wge_report.json``. A difference over 0.1 ps
fails it. To repeat it on a set that you have received, with ``sta`` on the
path and the kit under ``$FLOW_HOME/platforms/asap7/lib/NLDM``::

    python3 scripts/handoff_timing.py build/handoff \
        --report build/handoff/signoff/rata_wge_report.json \
        --corners slow typical fast --logs /tmp/handoff_sta

Each session (``scripts/handoff_sta.tcl``) does the following:

1. Reads the kit files that ``lib/kit_liberty.csv`` lists for the corner
   (the sequential ones without the clock gates' condition, as above), the
   kit's ``fakeram_256x128.lib`` and ``fakeram7_64x28.lib``, and
   ``lib/wge_part_<corner>.lib``.
2. Links ``netlist/rata_wge.v`` and reads ``spef/rata_wge.spef`` and
   ``sdc/rata_wge_<mode>_<corner>.sdc``.
3. Sets on-chip-variation analysis and turns on recovery, removal and
   clock-gating checks.
4. Reports the worst setup and hold slack and the worst paths.

The comparison reads the partition's late view, as sign-off does, so its
hold out of the partitions matches sign-off's figure and not the flat one.
Read the ``_min`` copies as well in your own hold analysis.

Placement and pins
------------------

The tile scratchpad abuts the block's north edge. Every signal pin is an M5
rectangle 0.024 um wide and 0.300 um deep at the die edge, and the east and
west edges carry none. The pins of each edge are centred on the die's
vertical centre line, snapped to an M5 track.

======  ====  ========  ============================================================
edge    pins  pitch     ports, west to east
======  ====  ========  ============================================================
north   423   0.240 um  ``desc_valid``, ``desc_ready``, ``desc_data[0]`` to ``[31]``,
                        ``ing_valid``, ``ing_ready``, ``ing_data[0]`` to ``[127]``,
                        ``drn_valid``, ``drn_ready``, ``drn_last``,
                        ``drn_data[0]`` to ``[255]``
south   119   0.096 um  ``scan_in[0]`` to ``[17]``, ``scan_en``, ``test_mode``, ``clk``,
                        ``rst_n``, ``presetn``, ``pclk``, ``apb_psel``,
                        ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[7]``,
                        ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``,
                        ``apb_pready``, ``apb_pslverr``, ``scan_out[0]`` to ``[17]``
======  ====  ========  ============================================================

The north edge is in the scratchpad's bit order: its descriptor, ingress and
drain buses from west to east, each with its handshake pins first and then
its data from bit 0 upward. The scratchpad's fixed pins therefore line up
with the block's without crossing, at five M5 tracks a pin. The APB, scan,
clock and reset pins are on the south edge at two tracks a pin, where they
all enter the center channel of the south row of partitions.

``flow/rata_wge/pin_order.tcl`` holds both rules and writes the pin-order
file ``flow/rata_wge/pin_order.txt`` (``make top-pin-order``). Each line of
the file gives the edge, the position counted from 0 at the west end, the
port, and the offset of the pin centre from the die's centre line in um. The
top's pin stage places every port from it and stops when a port is missing.
If the scratchpad's order changes, change the rule in ``pin_order.tcl``, run
it, and build the top again. Every stage from the floorplan on is rebuilt,
because its inputs have changed. The hand-off file ``pins/rata_wge_pins.csv``
gives each port as placed in the final database: port, edge, position,
layer, centre x and y, width and height.

Port budgets
~~~~~~~~~~~~

Each budget counts from the mean clock arrival at the block's port
registers, with a minimum delay of 0 ps. Every input is driven by a
``BUFx4`` and every output loads 4 fF.

=================================  ===========  ============  ======  ========
ports                              input delay  output delay  clock   period
=================================  ===========  ============  ======  ========
``ing_*``, ``desc_*``, ``drn_*``   445 ps       500 ps        clk     1.111 ns
``apb_*``                          5 ns         5 ns          pclk    10 ns
every port in ``shift``            3 ns         3 ns          both    10 ns
=================================  ===========  ============  ======  ========

Every port is registered at the block's edge, except that ``drn_ready`` also
enables the drain output register directly, so that the drain can send one
beat every cycle. The ``func`` constraints hold ``test_mode``, ``scan_en``
and ``scan_in`` at 0 and leave ``scan_out`` untimed.

Bumps and power grid
--------------------

The block is fed from bumps on its own area. The bump map
(``flow/rata_wge/bumps/bumps.csv``, shipped as ``bumps/rata_wge_bumps.csv``)
has one line for each bump: net, centre x and y, and pad size in um.
``flow/rata_wge/bumps/make_bumps.tcl`` writes it from the floorplan
(``make top-bumps``).

================  ==================================================================
item              value
================  ==================================================================
bump pitch        50 um in both directions, VDD and VSS in a checkerboard, one VDD
                  bump on the die's centre, so each rail's bumps are 70.7 um apart
                  diagonally
pad               20 um, fully on the die
bumps             11 columns by 5 rows: 27 VDD and 28 VSS
supply nets       ``VDD`` and ``VSS``, one domain, 0.70 V at TT
top supply pins   M9 straps in the top's LEF
================  ==================================================================

============  =======================================  =================================
layer         top                                      partition
============  =======================================  =================================
M9, M8        1.6 um straps every 5 um for each net,
              VDD and VSS 2.5 um apart, power only.
              Every pad covers four straps of each
              net on both layers.
M7            0.544 um straps every 10.8 um, every
              2.7 um over the partitions and SRAMs
M6            0.288 um straps every 5.4 um             0.288 um straps every 2.7 um,
                                                       which are the partition's supply
                                                       pins
M5            0.12 um straps every 5.4 um, every       strap pairs every 2.688 um, extra
              1.08 um over the SRAMs                   straps every 1.08 um over the
                                                       register files
M1, M2        rails                                    rails
============  =======================================  =================================

Static drop is linear in current, so the limit of 3% at 1.25 times peak power
is 2.4% at peak. It is split as 2.1% at the top and 0.3% in the partition,
because the two levels' drops add. Sign-off checks each level at peak power,
which is the power of the testbench's ``workload`` run at TT. The top is fed
at its bumps, each bump an ideal source at the strap crossings under its
pad, and the partition at its M6 supply pins.

``scripts/combined_ir.py`` adds each partition's drop map, placed in its
instance, to the top's drop at that instance's supply pins, scales both by
1.25 and reports the worst point against 3%. It also reports the worst point
in the region of each bump. This combined figure is the one to quote for the
engine. It is an estimate, because most of the engine's power is drawn by
the SRAMs and register files, whose power rests on their typical-only views.
The figures include no bump, package or board resistance.

Clocks and resets
-----------------

======  ==========================  =============================================
clock   ``func``                    ``shift``
======  ==========================  =============================================
clk     900 MHz (1.111 ns), core    10 ns, shifts chains 0 to 16
pclk    100 MHz (10 ns), APB        10 ns, shifts chain 17
======  ==========================  =============================================

``clk`` and ``pclk`` have no phase relation in either mode. Every crossing
between them is a handshake level or a value held until its synchronized
handshake arrives, so it is bounded by one core period and not checked for
hold. The block builds its own clock trees, and the partitions' clock pins
are sinks of the top's core tree. The scan shift check pulses both clocks
together.

Both resets are active low and may be asserted at any time. Each is taken
into its own domain by a synchronizer of two plain flip-flops, for assertion
as well as release, so the block's outputs change only after a clock edge.
The core reset reaches each partition through one more register at the top
and one in the partition.

===========  =================  ==================================  ======================
reset        synchronizer       minimum length                      domain
===========  =================  ==================================  ======================
``rst_n``    ``u_core_reset``   32 ``clk`` and 3 ``pclk`` cycles    the engine and its
                                                                    core registers
``presetn``  ``u_apb_reset``    3 ``pclk`` cycles                   the APB interface
===========  =================  ==================================  ======================

The lengths are those of the interface document, section "Resets", which
also gives what each reset clears. In ``func`` each reset pin is bounded by
one core period to the first stage of its synchronizer, with no hold check.
With ``test_mode`` at 1 the synchronizers are bypassed and the reset pins
drive the synchronized resets directly, so that the tester controls the
resets in capture. In functional operation ``test_mode`` and ``scan_en``
must be 0.

Registers
---------

Software reaches the block's registers over APB. The document "Rata-WGE
interface", section "Registers", gives their fields, reset values and access
rules, and the outcome of accesses that meet traffic or a reset.

======  ==============  ======  ==============================================
offset  name            domain  use
======  ==============  ======  ==============================================
0x00    ``ID``          APB     identity and version, 0x57470202 as built
0x04    ``CORE_STATE``  APB     the core is in reset
0x10    ``CTRL``        core    opens the descriptor and ingress ports
0x14    ``STATUS``      core    a pack is in the engine or its tile is draining
0x18    ``ERROR``       core    descriptor errors, cleared by writing 1
0x1C    ``PACKS``       core    tiles drained since the core reset
0x20    ``BLOCKS``      core    blocks sent since the core reset
0x24    ``PADDING``     core    padding tokens dropped since the core reset
======  ==============  ======  ==============================================

Release 1.1 adds ``PADDING`` and sets the version field of ``ID`` (bits 15:8)
to 0x02. Release 1.0 reads 0x01 there and answers offset 0x24 with
``apb_pslverr``, so check the version before you read ``PADDING``.

The three counters wrap at 2\ :sup:`32` and only ``rst_n`` clears them.
Measure a run by the difference of two reads, modulo 2\ :sup:`32`.
``PADDING`` counts a pack when its accumulation starts. If you read ``PACKS``
first and ``PADDING`` after it, the padding covers every pack that ``PACKS``
has counted, and possibly packs that are still in the engine.

Scan
----

The block has 18 scan chains, chain n from ``scan_in[n]`` to
``scan_out[n]``. Each lies in one clock domain and one level, so no lock-up
latch is needed.

==========  ===================================  ======  ==================
chain       registers                            clock   ports
==========  ===================================  ======  ==================
2p, 2p+1    partition p (0 to 7), its chains     clk     ``scan_in[15:0]``,
            0 and 1                                      ``scan_out[15:0]``
16          the top's core-domain registers      clk     ``scan_in[16]``,
                                                         ``scan_out[16]``
17          the top's APB-domain registers       pclk    ``scan_in[17]``,
                                                         ``scan_out[17]``
==========  ===================================  ======  ==================

To shift, hold ``test_mode`` and ``scan_en`` at 1 for the whole shift and
run ``clk`` and ``pclk`` at 10 ns. The ``shift`` constraints give every port
3 ns of input and output delay. The longest chain sets the number of shift
cycles a load, and the chain lengths are given in "Results". The scan shift
check (``scripts/scan_shift.sh``) holds ``rst_n`` and ``presetn`` high.

The two-flip-flop synchronizers at the top are the only registers left off
the chains: ``u_core_reset``, ``u_apb_reset`` and the stages of
``u_request_sync``, ``u_acknowledge_sync`` and ``u_state_sync``. Every clock
gate's enable includes ``scan_en``, so the registers behind the gates shift
with the rest.

ASAP7's scan flip-flop has only an inverting output, so each flip-flop
inverts the shifted bit, and a chain with an odd number of flip-flops
delivers its data inverted at ``scan_out``. The pattern tool takes the
inversions from the netlist. ``scripts/scan_shift.sh`` traces the chains
of a stitched netlist, with each chain's length and polarity, and shifts
patterns through them.

Memory views and estimates
--------------------------

The SRAMs and register files have only typical abstract views (0.70 V,
25 C), which every corner reads:

=======================  ==========  ========================  ==================
macro                    level       use                       fixed power
=======================  ==========  ========================  ==================
``fakeram_256x128``      top         residue SRAM and queue    2.0 mW
``fakeram7_64x28``       top         segment table             0.3 mW
``fakeregfile_128x64``   partition   accumulator banks (4)     1.5 mW each
``fakeregfile_64x64``    partition   X buffer (2)              1.0 mW each
=======================  ==========  ========================  ==================

Their cell delays take a 10% derate, early and late, at every corner, and
their power is what their Liberty states plus the fixed figure above. These
results are therefore estimates:

* Every power figure and every IR drop figure, the combined one included.
  The partition's worst drop, and the combined worst, lie at a register
  file of the X buffer.
* Every slack on a path that starts or ends at a memory, or passes through
  one. This includes the partition's accumulate loop through the bank read,
  and the partition's worst hold path at FF, which ends at a bank's write
  enable.
* The partition's timing views, which fold the register files' timing into
  each check and arc.

With real memory views, you must time again:

1. The partition, flat, from its netlist and SPEF, with the real register
   files' Liberty at each corner and without their 10% derate, setup at SS
   and hold at FF. Then write its views again (``make part-final``), because
   the views in the set carry the typical register files.
2. The top, with the new partition views and the real SRAMs' Liberty,
   without their derate, in both modes at every corner, and the flat timing
   across both levels (``scripts/flat_timing.sh``).
3. The power of the ``workload`` run at both levels, each level's IR drop,
   and the combined drop (``scripts/combined_ir.py``).

A real macro whose outline or pins differ from the model's needs its level
to be built again.

Results
-------

These are the figures of the layouts in the set (release 1.1: the
partition built at commit ``2f62c9c``, the top at ``f91c659``), at the
corners above, each with the run record in ``runs/`` that made it. Figures
marked "estimate" rest on the typical-only memory views. Each slack is the
worst over all paths, those through the memories included, so it can also
change once the memories are timed with real views. Rows marked "release
1.0" were measured on release 1.0's top and not again.

=====================================  =========================================  ===========================
figure                                 value                                      run
=====================================  =========================================  ===========================
die of ``rata_wge``                    559.656 x 279.450 um                       ``rata_wge_place_2``
die of ``wge_part``                    130.464 x 87.480 um                        ``wge_part_route_2``
top setup, ``func``, SS                +13.2 ps                                   ``rata_wge_signoff_7``
top hold, FF                           +10.0 ps ``func``, +8.8 ps ``shift``       ``rata_wge_signoff_7``
top hold, SS                           +21.9 ps through the late views            ``rata_wge_signoff_7``
                                       (sign-off), +10.2 ps with the early
                                       copies (the top's final timing)
flat timing across both levels         setup +13.2 ps (``func``, SS); hold        ``own_checks_4``
                                       +3.8 ps at SS and +0.6 ps at FF, both
                                       from ``drn_ready`` into
                                       ``u_drain.drn_valid``; +6.9 ps at SS on
                                       the drain link out of the partitions;
                                       no pin over the slew limit; no
                                       register pin untimed
flat timing, ``shift`` setup           +3,451.0 ps at SS, +3,675.5 ps at FF       ``own_checks_4``
partition setup, SS                    +23.2 ps (estimate)                        ``wge_part_signoff_9``
partition hold, FF                     +5.6 ps (estimate)                         ``wge_part_signoff_9``
worst slew at the top                  244.5 ps against 320 ps                    ``rata_wge_signoff_7``
early copies, largest table shift      top 279.0 ps (SS), 211.6 ps (TT),          ``rata_wge_route_8``
                                       176.2 ps (FF), partition 14.0, 9.8 and
                                       7.0 ps (release 1.0)
``drn_valid`` at SS and 4 fF           912 ps late, 654 ps early (release 1.0)    ``rata_wge_route_8``
peak power, TT                         427.7 mW for the engine, of which          ``rata_wge_signoff_7``
                                       51.56 mW for each partition (estimate)
IR drop at the top, at peak            1.872% VDD, 1.869% VSS, limit 2.1%         ``rata_wge_signoff_7``
                                       (estimate)
IR drop in the partition, at peak      0.259% VDD, 0.241% VSS, limit 0.3%         ``wge_part_signoff_9``
                                       (estimate)
combined IR drop at 1.25 times peak    2.664% VDD (18.65 mV, ``u_part6``),        ``own_checks_4``
                                       2.638% VSS (18.47 mV, ``u_part5``),
                                       limit 3% (estimate)
scan chains 2p                         2,129 flip-flops, inverted                 ``own_checks_4``
scan chains 2p+1                       2,130 flip-flops, not inverted             ``own_checks_4``
scan chain 16                          4,953 flip-flops, inverted, so a load      ``own_checks_4``
                                       takes 4,953 shift cycles
scan chain 17                          44 flip-flops, not inverted                ``own_checks_4``
=====================================  =========================================  ===========================
