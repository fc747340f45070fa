Release 1.0: make signoff and the release bars in a fresh clone
================================================================

Release 1.0 was built in a fresh clone of the repository with an empty
``build/`` of its own under ``/var/cache``, on 8 threads (``THREADS=8``),
and is the build that ``clean_build_3`` began. The clone was last updated
to commit ``bde0a7c``; every input of every build stage is the same as at
``cd8236b``, where the top's stages after global routing started, so no
stage was redone for the update.

Build
-----

The build ran in two sessions. The first (``clean_build_3``) built the
partition to its views and the top through global routing, and was stopped
three passes into the top's detailed routing. The second ran ``make
THREADS=8 views`` again at 14:16: it skipped the 27 stages whose inputs
had not changed and ran the top from detailed routing to its views, ending
at 15:15 (58.6 min). Two ``signoff run --release`` runs on the working
build shared the machine meanwhile (below).

=====================  =========  ========================  ==========
partition stage        time       top stage                 time
=====================  =========  ========================  ==========
synthesis              79 s       synthesis                 60 s
floorplan to scan      72 s       floorplan to scan         417 s
placement              138 s      placement                 230 s
clock tree             61 s       clock tree                124 s
global route           270 s      global route              4,154 s
detailed route         1,984 s    detailed route            3,125 s
fill, GDS, timing      71 s       repair, ECO, fill, GDS,   188 s
                                  timing
views (3 corners)      183 s      views (3 corners)         195 s
=====================  =========  ========================  ==========

The stages add up to 2,858 s for the partition and 8,493 s for the top,
3 h 9 min in all on 8 threads, not counting the three detailed-routing
passes that were lost when the first session stopped. The top's global
and detailed routing took longer than in ``clean_build_2`` (3,959 s and
3,307 s), with sign-off runs on the other cores in both cases.

Against the working build
-------------------------

Every result that leaves the flow is the working build's:

* The final DEF (``6_final.def`` and the DEF streamed to GDS) and the final
  netlist of each level, both LEFs and the twelve timing views (late and
  early, three corners, two levels) are the same byte for byte.
* The SPEF files of both levels (``6_final.spef``, and the top's
  ``5_3_eco.spef`` that its ECO reads) differ only in their ``*DATE`` line.
* The GDS files differ in their date fields only: ``strmcmp`` of KLayout
  found no difference in either level's layout (exit code 0 and no output,
  8 s for the top).
* The partition's databases are the same byte for byte at every stage. The
  top's are the same up to the clock tree and differ from global routing
  on, which ``repeatability_1`` traced to the numbering of two pin-access
  classes of one cell master.
* The top's synthesized netlist differs only in its ``src`` attributes,
  which name the checkout's path.

The layout is therefore the one pictured in ``rata_wge_route_8.png`` (a
drawing of the clone's final top database is the same file byte for byte).
``release_1_0_wge_part.png`` is the partition's final database from the
clone: its six memory macros (blue) and its cells (red).

Sign-off
--------

``make THREADS=8 signoff`` started at 15:24:50 on all 15 cores. It skipped
all 38 stages, ran ``signoff run`` on the partition (ended 15:35:44) and on
the top (ended 16:01:35), then the own checks (16:01 to 17:04) and ``make
handoff`` (17:04 to 17:05); the whole ``make signoff`` took 1 h 41 min.
``signoff run --release`` ran on the partition (15:37 to 16:05, ``-j 4``,
beside the top's sign-off) and on the top (16:13 to 16:41, ``-j 10``,
beside the own checks), each with its own ``--out`` under
``build/signoff_release/``.

::

    SIGNOFF PASS wge_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rata_wge: 31 passed; not applicable: frozen, antenna, rebuilt
    (release bars)
    SIGNOFF PASS wge_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rata_wge: 31 passed; not applicable: frozen, antenna, rebuilt

The plain runs and the release runs gave the same figures, and the same
figures as ``wge_part_signoff_7`` and ``rata_wge_signoff_4`` on the working
build:

==========================  =====================  =====================
figure                      ``wge_part``           ``rata_wge``
==========================  =====================  =====================
setup, ``func``, SS         +23.191 ps             +7.659 ps
hold, FF                    +5.623 ps              +10.021 ps
setup, ``shift``, SS        +8,912.2 ps            +3,448.9 ps
worst slew                  278.3 ps (FF)          263.3 ps (SS)
IR drop at peak, VDD, VSS   0.259%, 0.241%         1.872%, 1.870%
peak power, TT              51.57 mW               427.6 mW
cell area                   4,090.3 um2            4,860 um2
wire length                 170,885 um             519,706 um
lines, branches covered     99.3%, 99.3%           99.8%, 99.5%
cycles per block            2,054                  2,054
==========================  =====================  =====================

Each run's ``record`` check compared its figures with ``runs/signoff.csv``
and passed (18 of 18 at each level). ``wge_part_signoff_7`` and
``rata_wge_signoff_4`` ran with ``--record`` and wrote those figures
("16 figures were written to runs/signoff.csv, not compared"), so their
``record`` check had nothing to judge, and they list one check fewer.

At the release bars an extra bench no longer counts, so the partition's
coverage and mutant checks count the top's testbench alone: lines and
branches 99.3% (269 of 271, 134 of 135), mutants 28 of 30 and 18 of 20
(bars 85% and 70%), with survivors 5 and 8 and control survivors 105 and
107, which the partition testbench catches in the plain run. The top's
draw is the same in both runs: 29 of 30 and 19 of 20, survivors 15 and 97.

Before the clone's runs, the same ``--release`` runs on the working build
(``--out`` under a scratch folder, ``-j 7``) read SIGNOFF PASS at both
levels with the same figures, which showed early that no release bar was
unmet.

Own checks and hand-off set
---------------------------

``scripts/own_checks.sh`` passed all nine checks on the clone's final
databases, with the figures of ``own_checks_2``::

    == scan_top: pass  ... chain 16 pass, 256 bits out after exactly 4907 cycles
                       ... rata_wge passed, 18 chains
    == part_gate_bench: pass  20 of 20 runs passed on build/wge_part/6_final.v
    == part_floorplan: pass  utilization 52.2% (cells, taps and macros over the core, fill left out), final target 53%
    == top_floorplan: pass  outline 559.656 x 279.450 um, aspect 2.0027, 2:1 within 1%
    VDD: pass  combined 18.64 mV, 2.664% of 0.7 V (at most 3.0%) at u_part6/u_xbuf.u_low.u_macro (312.344, 73.536)
    VSS: pass  combined 18.47 mV, 2.639% of 0.7 V (at most 3.0%) at u_part5/u_xbuf.u_low.u_macro (169.976, 73.536)
    vt_share: pass  engine (8 x wge_part + rata_wge): 480 SLVT of 268178 cells, 0.18% (limit below 32%)
    flat_timing: func slow setup 7.7 ps, hold 6.3 ps, hold inside a partition 17.2 ps, ...
    flat_timing: func fast setup 294.1 ps, hold 3.6 ps, hold inside a partition 3.6 ps, ...
    own_checks: 9 passed, 0 failed

``make handoff`` collected 96 files (272 MB), every row ``ok`` and every
row's commit ``bde0a7c``. The timing from the hand-off set alone matched
sign-off's worst setup and hold in both modes at every corner, as in
``handoff_1`` (largest difference 0.035 ps, ``shift`` hold at FF). Against
the working build's set, 69 files have the same SHA-256. Of the other 27,
the two SPEF files differ in their date, the GDS in its date fields
(``strmcmp`` found no difference in the layout), the fast-corner SDC of
each mode in the order of two ``set_timing_derate`` lines of the same
content, and the rest are logs and reports that name the checkout's path
or the time they ran. Sign-off's two reports hold times and paths too;
their verdicts and figures are the same, apart from the figure
``rtl_simulation_s`` (a run time) and the ``record`` check (above).

Not done here
-------------

* The release clone's ``make ci`` was not run. CI (``.ci/run``) ran in
  another fresh clone at ``767f090``, which changes only ``.ci/run`` and
  records after the release commit, with an empty HOME and only the system
  directories on PATH, and passed 13 of 13 (17:22 to 17:33, 7 threads). A
  first attempt at ``3b3274e`` stopped at once: the system Python refused
  pip (PEP 668), and ``.ci/run`` now takes the distribution's pytest and
  NumPy there.
* Sign-off's design rule deck ran on its default sample of windows (314 of
  1,568 at the top, 36 of 126 in the partition). Sign-off's DRC alone
  (``--only drc``) also ran with ``--seed 2``, 3 and 4 on the partition
  and ``--seed 2`` on the top, each on a draw of windows of its own, on the
  working build, whose GDS layout is the release's; all four passed. Which
  windows the draws share was not counted.
