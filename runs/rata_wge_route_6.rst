Top routing 6: partition edge bands opened, a threshold-voltage ECO
===================================================================

This run went on from the fifth top's clock tree (``rata_wge_route_5``; the
clock-tree database and its figures are unchanged), on 8 threads, with three
changes in global routing and a new ECO stage after detailed routing:

* The floorplan's M5 and M6 obstructions, which cover each partition's whole
  outline so that the grid finds no sliver of free M6 along its edges, are
  cut back at the start of global routing to the partition abstract's own
  obstruction on each layer: 0.864 um in from a partition's east and west
  edges and 1.057 um from the edge across from its pins. On the fifth top,
  118 of the router's 134 violations were wires in those bands, against the
  top's obstructions and not against any shape of a partition.
* Setup repair keeps 10 ps of margin (the fifth top lost 7.4 ps between
  global and detailed routing).
* Slew is repaired a third time when the second repair's incremental routes
  leave a violation (the fifth top's ``wire8256``).
* ``flow/rata_wge/eco.tcl`` swaps cells between ASAP7's R, L and SL flavours on
  the routed database (below).

Global routing
--------------

The first pass took 5 min 32 s and left no overflow (556,175 um of wire).
The M5 and M6 resources rose from 1.82 to 1.89 and from 1.20 to 1.24
million track edges. 545 broadcast column nets were released to the
repairs and 35 held.

* First slew repair: 30 slew violations and 731 long wires, 1,020 buffers on
  732 nets.
* Setup repair: 80 endpoints from -13.0 ps, ended at +10.5 ps (with the
  10 ps margin). Hold repair: 55 endpoints, 54 hold buffers.
* Second slew repair: 550 buffers on 509 nets; the incremental routes after
  it left 1 slew violation, so the third repair ran: 270 buffers on 262
  nets.

The stage took 2,801 s and ended with no slew or capacitance violation::

    worst slack max slow  +10.1 ps   (TNS 0)
    worst slack min slow  +17.6 ps
    worst slack min fast   +9.8 ps
    cells 5,083.6 um2

Detailed routing
----------------

The router ran its 30 passes in 51 min (6 h 0 min of CPU, 20.8 GB at its
peak; the fifth top: 2 h 10 min, 22.7 GB) and left 4 violations::

    pass        1       2      3    4   5   6 ... 30
    violations  11,084  1,028  516  38  7   5     4

The fifth top had 12,221, 1,640 and 971 after its first three passes and
133 after thirty. 516,947 um of wire and 415,330 vias. The router's count
stayed at 4 or 5 from the sixth pass on. The four violations stand at two
spots, both at a partition's edge:

* ``net13899`` runs from a repeater in the center channel up M7 over the
  west edge of ``u_part2``; the M6 pad of its V6 via at (286.672, 110.608) um
  reaches 43 nm over the end of the partition's VDD strap (a short with the
  strap, with the partition and with its obstruction: three of the four).
* ``net14959`` runs up M7 over the west edge of ``u_part0``; its V6 via at
  (4.496, 100.304) um stands 8 nm from the end of a VDD strap (M7 spacing).

.. image:: rata_wge_route_6.png
   :alt: the sixth top after detailed routing: cells in red in the strip, the channels and the spine

Timing after routing, and the ECO
---------------------------------

The flow's final timing on the routed database (extracted, test controls
free) read -15.0 ps of setup on 45 endpoints (-122.5 ps in all) and -1.0 ps
of hold at the fast corner. A sign-off run of only the slack, electrical,
routing and lvs checks on that database
(``signoff run ... --only slack,electrical,routing,lvs``) read the same:
setup -14.988 ps on 45 of 11,241 endpoints, worst
``u_broadcast.dy_credit[3]`` to ``u_compactor.x_blocks[6]`` (a 25-cell path
inside the top), hold -0.962 ps into the residue SRAM's ``addr_in[5]``, one
slew pin (``place7376/A``, 322.2 ps against 320), the 4 routing violations
above and 1 lvs short (VDD to ``net13899``).

ASAP7 builds each cell in three flavours on one layout (the same outline,
pins and metal; only the implant layers differ), so the new ECO stage swaps
flavours on the routed database and leaves every wire as it is. It extracts
the wires in a session of its own that writes only the SPEF, then times
the routed database in the functional mode with the test controls held, as
sign-off does, and:

* speeds up every swappable cell on the setup paths under +5 ps, one
  flavour a round (R to L, L to SL; never a clock-tree cell);
* swaps the driver of a pin over the slew limit to its faster flavour (here
  the register ``u_drain.side_data[60]``, whose QN drives a scan hop and a
  repeater 60 um away), and the driver of any partition input over 250 ps:
  a partition's timing view gives its pins no slew limit, and flat timing of
  the first ECO database found 332 ps at the hold buffer behind ``u_part6``'s
  ``dr_pull`` (below);
* slows down cells on the hold paths under +3 ps where the worst setup path
  through the cell keeps 25 ps.

It swapped 213 cells (178 R to L, 31 L to SL, 2 R to SL, 2 L to R; listed
in ``reports/5_3_eco_swaps.txt`` of the build) and ended at::

    worst slack max slow   +6.0 ps
    worst slack min fast   +1.6 ps
    no slew or capacitance violation
    partition inputs over 250 ps: u_part2/test_mode and u_part6/test_mode,
    299 ps (their driver, the column buffer bctree_140_2, is at SL already)

A separate session timed the ECO database in the shift mode: hold +1.64 ps
(the same SRAM address path), +40.6 ps at the scan input behind the swapped
register.

Two problems found on the way, both now in the flow:

* The first ECO database was saved in the session that had extracted it,
  and ``extract_parasitics`` drops the wires' patches from the database in
  memory: a sign-off run on it read 14,875 minimum-area misses on M2. That
  run was stopped; the extraction now has a session of its own.
* KLayout's DEF reader joins a wire stub shorter than its width into the
  segment before it and drops it ("Joining path ... because of short-edged
  begin or end segments"): the GDS lacked 4 such M2 stubs that the database
  has (sign-off lvs, ``gds/wires``). ``scripts/def_end_rects.py`` gives each
  such stub as its rectangle in a copy of the DEF for streaming (6 on the
  final DEF); the metal is the same.

Final: 31,751 top cells (4,814.5 um2 without fill and taps), 267,591 over the
engine with the eight partitions' 29,480 each.

Sign-off
--------

``signoff run signoff/rata_wge.toml -j 7 --record`` on the final database
(commit ``ec57afb``) took 44 min: SIGNOFF OPEN, 25 passed; open: routing,
drc, lvs and goals, each listed in ``signoff/pending``. Slack and electrical
pass in both modes at every corner.

=====================  ================================  ==============================
check                  this run                          the fifth top
=====================  ================================  ==============================
setup, func SS         +6.5 ps                           -6.5 ps, 14 endpoints
hold                   +1.6 ps (the residue SRAM's        +1.3 ps
                       address at FF)
slew                   passes                            1 pin, wire8256/A 1.04 ns
routing violations     4 at two spots                    134
lvs                    1 short (VDD to net13899)         1 short (VSS to three column
                                                         nets on M7)
drc markers            2 (M6.AUX.3 at (286.66, 110.6)    2 (M7.AUX.3 at (273.3, 188.0)
                       um, at net13899's via)            um)
ir (VDD / VSS)         1.872% / 1.870%                   1.872% / 1.870%
power (TT)             427.6 mW                          427.5 mW
wire length            516,948 um                        514,478 um
=====================  ================================  ==============================

Goals stays open on the locked bound of 1,100 cycles per block, which is the
figure for lane depth 4; the engine is built at depth 2 (2,054 cycles).

Two earlier sign-off runs on this run's databases were stopped before
their drc had finished: the first on the ECO database without its patches
(14,875 minimum-area misses on M2, above; its lvs also found the 4 M2 stubs
missing from the GDS), the second once flat timing had found the slow edge
behind ``u_part6``'s ``dr_pull`` (below); by then its slack and electrical
checks had passed and its lvs had found only the short.

Trials that decided nothing yet
-------------------------------

**Why the column nets go round.** Global routing of the 580 broadcast column
nets alone, on the fourth top's clock-tree database, sends 473 of them round
through a channel (a route over 1.5 times the pins' span). The count barely
moves when the cause is looked for elsewhere: 540 with the M7 strap ends at
the strip's lower edge taken out, 539 with every M7 strap over the
partitions taken out, 510 without the top's M6 obstructions, 480 and 509
with the column buffers lifted 5.4 and 2.16 um into the strip. One column's
nets alone: 3 and 20 route straight, of 60 then 20 go round, of 145 then 111.
So the global router finds room over a partition for only about 40 of a
column's nets on M7. With no strap removed it counts 1.98 million M7 track
edges before derating, against about 4.3 million for M7 over an open die of
this size (an estimate from the die, the 0.57 um tiles and the 0.064 um
pitch). OpenROAD's global router halves a "transition layer"'s capacity over
a macro's obstruction on the layer below (``adjustTransitionLayers``, read in
its source); whether M7 is one here, and what takes the rest, was not
traced. The repairs buffer the released nets, and this run shows that the
router then closes; the column nets' own detours remain.

**Routing only the violating nets on the routed database.** Three trials with
``detailed_route`` on a routed top, each stopped:

* with every net's guides kept, the router assigned tracks to all 210,000
  wires again, a full route;
* with only the fifth top's 61 violating nets unrouted and every other net's
  guides cleared, its first pass had 686 violations at 80%;
* with only ``net13899`` and ``net14959`` unrouted and the rest as above,
  522,494 violations at 30%.

So the two spots above stay in ``signoff/pending``.

Rebuild from a clean checkout
-----------------------------

A fresh clone of the repository (commit ``6a4ddbf``, then ``40c78b9`` for
global routing) was built with ``make THREADS=8 top-cts`` and then
``make THREADS=8 top-global-route`` into its own, empty ``build/``, on
7 cores beside this run. Against the working build at the same commits:

* the partition's placed, clock-tree, routed and final databases, its final
  DEF, its LEF and its fast view: byte for byte the same; its GDS differs in
  1,216 bytes, the first of them in the header's date (not examined
  further);
* both levels' synthesised netlists: the same but for the source paths in
  their ``src`` attributes;
* the top's grid and placed databases: byte for byte the same;
* the top's clock-tree database: 6 bytes differ (the place of two hold
  buffers, ``hold9017`` among them), with the stage's log and figures the
  same;
* the top's global-routing stage: the same figures in its log, line for line.

Detailed routing, the ECO, GDS and sign-off were not run from the clean
clone in this session.

Own checks
----------

``scripts/own_checks.sh`` ran on the final databases, started half a minute
after the sign-off run; its flat timing began after the sign-off had
finished. All six checks pass:

* scan shift through the partition's 2 chains (2,129 and 2,130 cycles) and
  all 18 top chains (the broadcast and drain chain of 4,907 flops, the APB
  chain of 44, and the sixteen partition chains);
* the four-state run (808 core and 91 APB samples, no unknown control
  output after reset);
* the partition's utilization on its final database, 52.2%;
* the SLVT share: 0.17% in the partition, 0.35% at the top (110 of 31,751
  cells, after the ECO) and 0.19% over the engine's 267,591 cells;
* flat timing across both levels, from sign-off's netlists and parasitics::

      func  slow  setup    +6.5 ps  hold +17.4 ps  slew violations 0
      func  fast  setup  +313.7 ps  hold  +1.6 ps  slew violations 0
      shift slow  setup +3470.1 ps  hold +26.1 ps  slew violations 0
      shift fast  setup +3683.1 ps  hold  +1.6 ps  slew violations 0

  Hold inside a partition is at least +3.7 ps (func) and +5.6 ps (shift)
  at the fast corner.

Flat timing on the second sign-off run's exports, before the ECO held the
partitions' inputs to 250 ps, read the same setup and hold but one slew
violation: 332.1 ps at ``u_part6/hold3704/A``, the partition's hold buffer
behind its ``dr_pull`` input (the fifth top: 758 ps behind ``bc_data[19]``).
The fifth top's flat setup was -28.1 ps, 21.6 ps worse than through the
partition's view; here flat and sign-off setup agree at +6.5 ps.

What the next run should take from this
---------------------------------------

* The two remaining violations are both a via at a partition's west edge,
  where the router brings a net from the channel onto M7 over the partition.
  They held from the sixth pass to the thirtieth, and routing only their
  nets on the routed database did not work (above).
* Hold has 1.6 ps at the residue SRAM's address; the ECO slowed the two
  cells it could there.
* Why the global router finds room for only about 40 column nets over a
  partition is not known; the repairs now carry the rest.
