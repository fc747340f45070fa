Clean build 1: make signoff from a fresh clone, both levels to sign-off
=======================================================================

A fresh clone of the repository at commit ``35e3b8d``, with an empty
``build/`` of its own beside the working build, ran
``make THREADS=8 signoff`` on 8 cores (pinned, beside other work on the
other 7). It built the partition and the top from the RTL to GDS and the
hand-off views in 2 h 40 min:

=====================  =========  ========================  =========
partition stage        time       top stage                 time
=====================  =========  ========================  =========
synthesis              65 s       synthesis                 57 s
floorplan to scan      52 s       floorplan to scan         316 s
placement              108 s      placement                 173 s
clock tree             52 s       clock tree                94 s
global route           207 s      global route              3,113 s
detailed route         1,445 s    detailed route            3,537 s
fill, GDS, timing      58 s       ECO, fill, GDS, timing    168 s
views (3 corners)      51 s       views (3 corners)         71 s
=====================  =========  ========================  =========

The route repair stage was committed while the clone's partition sign-off
ran. That run was stopped, the clone was updated to commit ``0828649``, and
``make THREADS=8 signoff`` ran again in it: the stage stamps, which hash the
content of every input, skipped every stage up to detailed routing and ran
the route repair and every stage after it, then ``signoff run`` on the
partition and the top and ``scripts/own_checks.sh``.

Against the working build
-------------------------

* The partition's final database, its LEF and its slow and fast timing views
  are byte for byte the working build's. Its GDS differs in 1,216 bytes, all
  in the date fields of the library and structure headers (each differing
  GDS record was read: 1 BGNLIB, 151 BGNSTR).
* The top's placed database is byte for byte the same. Its clock-tree
  database is not, and the routed top that follows differs throughout.

The clock-tree stage does not repeat. Four runs of the committed
``flow/rata_wge/cts.tcl`` on the same placed database at 8 threads gave
three different databases; the logs differ only in the last
``optimize_mirroring`` ("Mirrored 13286 instances" against 13287) and the
HPWL after it (405,295.5 to 405,295.8 um). Three runs of a copy without that
last ``optimize_mirroring`` gave one database. The stage is left as it is in
this session, since a change to it reruns the top from the clock tree on
(about 2 h of routing and 1 h 45 min of sign-off and own checks); the
stages before it, and the whole partition, repeat byte for byte.

The clone's top therefore is a second, different routed top of the same
flow:

=====================  ================================  ==============================
figure                 clean build                       working build
=====================  ================================  ==============================
global route           setup +7.9 ps, hold +9.9 ps FF    +10.1 ps, +9.8 ps
router violations      10,955, 1,168, 648, 44, 6, 6,     11,084, 1,028, 516, 38, 7, 5,
after passes 1 to 7    1                                 5
left after 30 passes   1 (net14949, M7 spacing at        4 at two spots (the same spot
                       (4.47, 100.28) um)                and one at u_part2)
route repair           1 net, 0 violations after         2 nets, 0 violations after
ECO                    181 swaps; setup +6.3 ps, hold    213 swaps; +6.0 ps, +1.6 ps
                       +3.8 ps
=====================  ================================  ==============================

.. image:: clean_build_1.png
   :alt: the clean build's top after routing: cells in red in the strip, the channels and the spine

*The clean build's final top (``scripts/draw_layout.sh`` on its final
database), on the same floorplan as the working build's.*

Sign-off and own checks
-----------------------

The second ``make THREADS=8 signoff`` in the clone started at 10:28 and had
both sign-off runs done at 11:31 (route repair 43 s, ECO to views 4 min,
then ``signoff run`` on the partition and on the top, each with its default
jobs, pinned to the same 8 cores)::

    SIGNOFF PASS wge_part: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    SIGNOFF OPEN rata_wge (not signed off): 29 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, faults

Both compared the lock (lock: 2 of 2 items). The top's figures:

=====================  ================================  ==============================
figure                 clean build                       working build
                                                         (``rata_wge_repair_1``)
=====================  ================================  ==============================
setup, func SS         +6.29 ps                          +6.47 ps
hold                   +3.78 ps                          +1.64 ps
routing, lvs, drc      pass (0 violations, 0 shorts,     pass
                       0 opens)
ir (VDD / VSS)         1.872% / 1.870%                   1.872% / 1.870%
power (TT)             427.6 mW                          427.6 mW
wire length            515,025 um                        516,947 um
top cell area          4,812.2 um2                       4,814.5 um2
=====================  ================================  ==============================

``scripts/own_checks.sh`` then ran in the clone (``make signoff`` exit 2):
5 passed, 1 failed. Both partition chains and all 18 top chains shift; the
four-state run passes; the partition's floorplan check reads 52.2%; the
SLVT share is 0.17%, 0.34% (108 of 31,749 top cells) and 0.19%. Flat timing
fails::

    func  slow  setup  -9.6 ps   hold +17.0 ps
    func  fast              hold  +3.4 ps (+3.4 ps inside a partition)
    shift slow              hold +17.0 ps
    shift fast              hold  +3.4 ps
    0 nets without parasitics, 0 untimed register pins, 0 slew violations

The failing path runs from the top's broadcast register
``u_broadcast.bc_data[0]`` down the column's repeaters (``bctree_0_2``,
``wire13847`` to ``wire14624``) into ``u_part6``'s ``bc_data[0]`` and through
the partition's input buffer and three hold buffers (``hold5035``,
``hold3636``, ``input139``, ``hold3637``; 163.8 ps from the pin) to
``u_part6/bc_data_q[0]``. Sign-off times the same top through the partition's
timing view and reads +6.3 ps, and the top's ECO, which times through the
views too, saw nothing to mend there. On the working build's top flat timing
and sign-off agreed (+6.5 ps). Why the view reads this pin 16 ps more kindly
than the flat netlist is not traced yet. In the flat path the wire from the
last top repeater (``wire14624``) to the partition's first buffer takes
27.4 ps and leaves an edge of 85.3 ps there, and the capture clock reaches
the register 454.9 ps after the clock port; whether the view's setup arc,
written for the partition alone, or its clock latency makes up the
difference was not examined.

The clean build is therefore not the working build's equal: its top misses
the project's own flat setup check by 9.6 ps, which the working build's top
meets, and which of the two a rebuild gives depends on the clock-tree
stage's non-repeating mirroring pass.
