Clean build 2: make signoff from a fresh clone at the final flow
================================================================

A fresh clone of the repository at commit ``c91ba93``, with an empty
``build/`` of its own beside the working build, ran ``make THREADS=8
handoff`` pinned to 8 cores (23:42 to 02:38, 2 h 56 min) while other work
used the other 7. It was then updated to commit ``321754c``, which adds the
partition testbench and changes no input of any build stage, and ran
``make THREADS=8 signoff`` on all 15 cores. That skipped all 38 stages,
because their inputs' content had not changed, and ran ``signoff run`` on
the partition (02:39 to 02:49) and on the top (02:49 to 03:09), each with
its default jobs, then ``scripts/own_checks.sh``.

=====================  =========  ========================  =========
partition stage        time       top stage                 time
=====================  =========  ========================  =========
synthesis              59 s       synthesis                 46 s
floorplan to scan      57 s       floorplan to scan         299 s
placement              111 s      placement                 143 s
clock tree             48 s       clock tree                90 s
global route           213 s      global route              3,959 s
detailed route         1,485 s    detailed route            3,307 s
fill, GDS, timing      54 s       repair, ECO, fill, GDS,   193 s
                                  timing
views (3 corners)      167 s      views (3 corners)         181 s
=====================  =========  ========================  =========

The top's global route took 3,959 s against 2,789 s in the working build
(``rata_wge_route_8``), with the same figures at every step. CI and a
partition sign-off ran on the other 7 cores meanwhile, which may account
for it; this was not measured.

Against the working build
-------------------------

Every result that leaves the flow is the working build's:

* The partition's and the top's final DEF and netlists, the six timing
  views of each level (late and early, three corners) and both LEFs are the
  same byte for byte.
* The SPEF files differ only in their ``*DATE`` line.
* The top's GDS differs in 1,576 bytes, and a record-by-record comparison
  found them only in the date fields of one BGNLIB and 196 BGNSTR records.
* The databases up to the clock tree are the same byte for byte. From
  global routing on they differ by a few hundred bytes (the final database
  is 360 bytes shorter), while every step's figures in the logs are the
  same (11,732 then 1,276 violations in detailed routing, 0 at the end). This
  was not traced further in the clone's run. Later, the two global-route
  databases were read into OpenROAD one by one: ``write_guides`` wrote the
  same 12,118,710 bytes of route guides from both, and every net has the
  same number of guides and tracks in both. The files first differ at byte
  203,045, where a list of 34 consecutive object ids in the working
  build's database has 40 in the clone's, and every later byte is shifted
  (the clone's file is 16 bytes longer in all, so other lists differ too).
  Which objects those lists belong to was not found.

The layout is therefore the one pictured in ``rata_wge_route_8``.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS wge_part: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    SIGNOFF OPEN rata_wge (not signed off): 29 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, faults

Both compared the lock (lock: 2 of 2 items). Each counts one check more than
the working build's runs, because without ``--record`` the record check
compares the figures with ``runs/signoff.csv`` (18 of 18 at the top) instead
of writing them. The top's only open item is the locked throughput bound,
which is the figure for depth 4 and stays in ``signoff/pending``.

=====================  ===================  ===================
figure                 clean build          working build
=====================  ===================  ===================
partition setup, SS    +23.2 ps             +23.2 ps
partition hold, FF     +5.6 ps              +5.6 ps
partition mutants      96.7%, 95%           96.7%, 95%
                                            (``wge_part_signoff_4``)
top setup, func SS     +7.5 ps              +7.5 ps
top hold, FF           +1.8 ps              +1.8 ps
top worst slew, SS     263.3 ps             263.3 ps
top IR VDD / VSS       1.872% / 1.870%      1.872% / 1.870%
top power (TT)         427.6 mW             427.6 mW
top wire length        519,706 um           519,706 um
top mutants            96.7%, 95%           96.7%, 95%
=====================  ===================  ===================

``scripts/own_checks.sh`` then ran in the clone (03:10 to 04:28), and
``make signoff`` ended with exit code 0::

    scan_shift: wge_part passed, 2 chains
    scan_shift: rata_wge passed, 18 chains
    xcheck: passed
      pass  utilization 52.2% (cells, taps and macros over the core, fill left out), final target 53%
    vt_share: pass  engine (8 x wge_part + rata_wge): 480 SLVT of 268178 cells, 0.18% (limit below 32%)
    flat_timing: func slow setup 7.5 ps, hold 6.3 ps, hold inside a partition 17.2 ps, ...
    flat_timing: func fast setup 294.1 ps, hold 1.8 ps, hold inside a partition 3.6 ps, ...
    own_checks: 6 passed, 0 failed

These are the working build's figures. A machine that starts from the
committed files alone therefore rebuilds the signed-off partition and the
top with its one open goal, in about 4 h 45 min on 8 to 15 cores. The top's
scan shift simulation in Icarus takes most of the own checks' time (about
an hour for 5,163 shift cycles).
