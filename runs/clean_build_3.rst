Clean build 3: the release build from a fresh clone, under way
==============================================================

A fresh clone of the repository, with an empty build folder of its own
under ``/var/cache``, started ``make THREADS=8 views`` at 10:49 at commit
``2ed1d3d`` on 8 cores, while sign-off and the own checks used the other
7. Once the partition's stages had ended, the clone was updated to commit
``cd8236b``, which changes only the top's ECO and fill stages, and the
build was started again at 11:44. It redid the top's grid stage, which had
been stopped halfway, and skipped every stage whose inputs had not
changed.

====================  =========  ========================  ==========
partition stage       time       top stage                 time
====================  =========  ========================  ==========
synthesis             79 s       synthesis                 60 s
floorplan to scan     72 s       floorplan to scan         417 s
placement             138 s      placement                 230 s
clock tree            61 s       clock tree                124 s
global route          270 s      global route              4,154 s
detailed route        1,984 s    detailed route            stopped
fill, GDS, timing     71 s
views (3 corners)     183 s
====================  =========  ========================  ==========

Against the working build, so far:

* the partition's final database, DEF, netlist, LEF and its six timing
  views are the same byte for byte, and its SPEF differs only in its
  ``*DATE`` line. Its GDS differs, which was not examined further here
  (``clean_build_2`` found only date fields);
* the top's placed and clock-tree databases are the same byte for byte. Its
  synthesized netlist differs only in the ``src`` attributes, which name
  the checkout's path.

The top's detailed routing started at 13:03 and had run three of its
passes by 14:02, with the same counts as the working build's (11,732, 1,276
and 774 violations), more slowly than there because CI and the sign-off runs
shared the machine. It was stopped at 14:03, before the session ended. The
next build in this clone starts again from detailed routing, since a stage
writes its stamp only when it ends, and release 1.0 (``make signoff`` and
``signoff run --release`` at both levels in this clone) follows it.

The build was resumed and completed in the next session, and is recorded
with its sign-off as release 1.0 (``release_1_0``).
