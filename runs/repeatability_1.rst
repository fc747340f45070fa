Repeatability 1: why the clean build's databases differ from global routing on
==============================================================================

The clean build of ``clean_build_2`` wrote the same DEF, netlists, views and
SPEF as the working build, and databases that are the same byte for byte up
to the clock tree but differ by a few hundred bytes from global routing on
(top and partition). The route guides were already known to be identical.
This trace read both builds' ``5_1_global_route.odb``, ``5_2_detail_route.odb``
and ``6_final.odb`` of each level in OpenROAD (2 threads), dumped every
access point and every instance's pin access, and stripped parts of the
databases until the two files agreed. Nothing was rebuilt.

Cause
-----

The difference is the order in which global routing numbered two
pin-access classes of one cell master: ``BUFx12f_ASAP7_75t_L`` in
``rata_wge`` (6 instances, index 2 and 3 swapped) and ``OA22x2_ASAP7_75t_L``
in ``wge_part`` (4 instances, index 5 and 6 swapped). That permutes:

* the access-point id lists on the master's pins (the list of 34 ids at byte
  203,045 of the top's file, against 40 in the clean build's, is pin ``Y``
  of ``BUFx12f``);
* the ids and order of the access points (ids 13,541 to 13,614 in the top);
* each of those instances' access-point map and pin-access index;
* the duplicate entries in the access points' lists of the pins that use
  them, which account for the 16 bytes by which the top's clean file is
  longer (1,380 entries against 1,379, and 51 against 50).

With every access point removed and every pin-access index reset, the two
builds' global-route databases are the same byte for byte, at both levels.
Reading and writing either file unchanged gives the same bytes, so writing
a database is deterministic. The 14,062 access points of the top are the
same set in both, and every instance's preferred access points, compared by
point and layer, are the same.

Effect
------

None that a later stage reads. Detailed routing computes pin access again
(its logs are the same in both builds apart from times and memory), every
instance gets the same index and the same access points by point, and the
DEFs written from both detailed-route databases are the same byte for byte,
as are the final DEFs. Detailed routing leaves the global-route stage's
list for the unused index in the library (40 entries in the working build,
34 in the clean one), which no pin refers to, so the difference stays in
every later database.

Why the order differs was not found. The installed OpenROAD's source is not
on the machine. Two reruns of the partition's global route at 2 threads
both repeated the working build's database exactly, so a dependence on the
scheduling of 8 threads is likely but was not shown. A byte comparison of
databases will keep flagging this. Compare the DEFs, or the databases with
their access-point catalog removed.
