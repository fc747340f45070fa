Hand-off 1: the hand-off set collected from the signed-off databases
====================================================================

``make THREADS=8 handoff`` at commit ``3a87265`` (with the records of this
session not yet committed, so the manifest's commit reads ``-dirty``), after
``wge_part_signoff_7``, ``rata_wge_signoff_4`` and ``own_checks_2``, took
73 s. Every stage was skipped, since its inputs had not changed, and the
collection wrote 96 files into ``build/handoff/`` (272 MB), each with a row
in ``manifest.csv`` whose status is ``ok``::

    handoff: 96 rows in /work/main/build/handoff/manifest.csv
    handoff: complete

A first attempt stopped at once, because ``build/handoff/`` still held the
old collection, which has no manifest ("is not empty and holds no
manifest.csv; remove it yourself"). It was removed by hand.

The resolved SDC of each mode and corner, read in a fresh ``sta`` session
with only the hand-off files and the kit's and the SRAMs' Liberty, gave the
worst slacks that sign-off gave (``timing/handoff_sta.csv``, tolerance
0.1 ps):

=====  =======  ===================  ===================
mode   corner   setup (ns)           hold (ns)
=====  =======  ===================  ===================
func   slow     0.007659, same       0.020709, same
func   fast     0.300795, same       0.010021, same
func   typical  0.231720, same       0.016962, same
shift  slow     3.448872, same       0.020709, same
shift  fast     3.668927, +0.000001  0.010021, +0.000035
shift  typical  3.588357, +0.000001  0.016962, same
=====  =======  ===================  ===================

The 0.035 ps in ``shift`` hold at the fast corner is within the tolerance.
It was not traced. The comparison was seen to fail once, on an SDC whose
``clk`` period had been changed from 1,111 to 1,121 ps (``func slow setup
0.007452 0.017452 0.010000 DIFFERS``, on an earlier database).
