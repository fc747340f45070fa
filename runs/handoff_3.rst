Hand-off 3: release 1.1's set from the top's second layout
==========================================================

The set collected in run ``handoff_2`` timed ``shift`` hold at FF 0.38 ps
above sign-off (9.130 against 8.750 ps), from the port ``rst_n``. The kit's
clock gates time the clock under ``when : "(ENA) + (!ENA * SE)"``, which
OpenSTA does not pass once ``SE`` is held at 1, as ``scan_en`` holds it in
``shift`` mode. The collection's resolution of the constraints therefore
left every register behind a clock gate out of the mean clock arrival and
referred ``rst_n``'s budget to ``u_ingress.skid1[85]``, where sign-off, which
times those registers, took ``u_compactor.a_data[65]``. The resolution and
the set's own timing now read the kit's sequential views without that
condition (``scripts/icg_liberty.tcl``, commit ``46b620a``). Resolved again
on release 1.1's first top, ``rst_n``'s reference register in ``shift`` at
FF was sign-off's.

``make THREADS=8 handoff`` ran at the clean commit ``6ed9690`` on the
databases and sign-off reports of ``wge_part_signoff_9`` and
``rata_wge_signoff_7`` and the own checks of ``own_checks_3`` and
``own_checks_4``. It skipped every build stage (their inputs are the
committed files) and collected 97 rows, 275 MB, in 75 s. All 97 read
``ok``, each with the commit ``6ed9690`` and no ``-dirty`` mark, and
``release.txt`` reads::

    wge_part: signed off, SIGNOFF PASS (build/signoff/wge_part/report.json)
    rata_wge: signed off, SIGNOFF PASS (build/signoff/rata_wge/report.json)

    Release 1.1 is signed off.

The set's own timing (``timing/handoff_sta.csv``) matches sign-off's in all
twelve checks, each within 0.000001 ns:

=====  ========  =====  =============  =============
mode   corner    check  sign-off       set
=====  ========  =====  =============  =============
func   slow      setup  +13.162 ps     +13.162 ps
func   slow      hold   +21.882 ps     +21.882 ps
func   fast      hold   +10.030 ps     +10.030 ps
shift  fast      hold   +8.750 ps      +8.750 ps
shift  slow      setup  +3,451.047 ps  +3,451.047 ps
=====  ========  =====  =============  =============
