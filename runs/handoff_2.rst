Hand-off 2: the gate on the sign-off verdict, and release 1.1's set
===================================================================

``scripts/handoff.py`` took SIGNOFF OPEN like PASS. Its set now opens with
``release.txt``, which names the release, the commit and each level's
verdict, lists for a level that is not PASS every check that did not pass
with its failed items and the level's rows of ``signoff/pending``, and lists
every other row of the set that is not ``ok``. Rows that rest on an open
sign-off read ``OPEN``.

Gate on an OPEN report
----------------------

A copy of both sign-off folders of release 1.1 was made, with the top's
``report.json`` changed to verdict OPEN and a failed ``drc`` item, as a
pending row would leave it. The collection ran on that copy twice, with
the present script and with the one of commit ``87a0c1a`` (in a scratch
worktree of the same tree), each with ``--jobs 2``.

==========================  ==========================  ==========================
row                         script of ``87a0c1a``       present script
==========================  ==========================  ==========================
top's sign-off report       ``ok``, "verdict OPEN,      ``OPEN``
                            inputs as present"
``gds/rata_wge.gds``        ``ok``                      ``OPEN``
``lef/wge_part.lef``        ``ok``                      ``ok`` (the partition's
                                                        sign-off is PASS)
``release.txt``             none                        ``OPEN``, "not signed off"
all rows                    86 ``ok`` of 96             24 ``ok``, 63 ``OPEN`` of 97
==========================  ==========================  ==========================

The present script's ``release.txt``::

    wge_part: signed off, SIGNOFF PASS (.../open_gate/signoff/wge_part/report.json)
    rata_wge: NOT SIGNED OFF, SIGNOFF OPEN (.../open_gate/signoff/rata_wge/report.json)
      open: drc (fail)
        M2.S.5: 42 corner-to-corner spacing faults (planted in this copy)
    ...
    Release 1.1 is NOT signed off: see the open items and the files above.

In both runs the own checks' IR and flat timing files read ``STALE``,
because the changed copy of the report is newer than they are, and the two
failures of the real set below read ``FAILED``.

Release 1.1's set
-----------------

``make THREADS=8 handoff`` skipped all 38 build stages (their inputs are the
committed files) and collected 97 rows, 275 MB. 94 read ``ok``; these do
not::

    FAILED timing/handoff_sta.csv: handoff_timing: FAILED: 1 differences or missing results
    FAILED timing/flat_timing.log: the flat timing check did not pass
    OPEN   release.txt: not signed off

The flat timing miss is that of ``own_checks_3``. The timing from the set
alone matched sign-off within 0.1 ps in eleven of twelve checks; the
twelfth is ``shift`` hold at FF, 8.750 ps at sign-off and 9.130 ps from the
set, a difference of 0.38 ps (release 1.0: at most 0.035 ps). Its worst
path starts at the port ``rst_n``, whose resolved input delay in the set
is 0 ps against the reference pin ``u_ingress.skid1[85]$_DFFE_PP_/CLK``.
The cause was not found in this run, and the set is the more optimistic of
the two, so an integrator must take sign-off's figure. A first collection
before ``release.txt`` listed the failed rows had read "Release 1.1 is
signed off." with the same two failures, which the present script no
longer allows.

Collected again at the clean commit ``dcb7efe``, after the README and the
release notes, the set had the same 97 rows: 94 ``ok``, the same two
``FAILED`` and ``release.txt`` ``OPEN`` ("Release 1.1 is NOT signed off"),
with every row's commit ``dcb7efe`` and no ``-dirty`` mark.
