Top hold ECO 2: the launching flops slowed by threshold-voltage swaps
=====================================================================

After the buffer ECO of ``rata_wge_hold_eco_1`` failed sign-off's routing
check, the hold repair moved into the threshold-voltage ECO
(``flow/rata_wge/eco.tcl``), which moves no wire. Its hold step now also
takes the register that launches each path under the target, and its hold
target is 10 ps, the margin that hold repair kept at global routing, in
place of 3 ps. A cell or register is slowed one flavour a round (SL to L,
L to R) only where every setup path through its outputs keeps 25 ps
afterwards. The run went on from the eighth top's routed database
(``rata_wge_route_8``; every earlier stage and the partition are
unchanged) at commit ``cd8236b``, 8 threads. The layout is the eighth top's,
pictured in ``rata_wge_route_8.png``, with 89 more cells in another flavour.

::

    ECO setup round 1: 25 endpoints under 5.0 ps, 77 cells faster, worst setup now 7.5 ps
    ECO slew round 1: 0 pins over the limit, 0 partition inputs over 250.0 ps
    ECO hold round 1: 76 endpoints under 10.0 ps, 89 cells slower, worst hold now 10.0 ps
    ECO swaps: 166 cells touched; {L to SL} 18 {R to L} 59 {L to R} 89

Of the 89 cells slowed for hold, 76 are launching ``SDFHx1`` scan flops
(L to R), whose clock-to-``QN`` grows by enough to cover the capture clock's
later arrival. The rest are buffers and one ``AO221`` on the SRAM input
paths. The stage took 71 s.

==========================  ===================  ===================
figure (flow's final        before (route 8)     after
timing, extracted)
==========================  ===================  ===================
setup, slow corner          +7.5 ps              +7.7 ps
hold, fast corner           +1.8 ps              +10.0 ps
hold, slow corner           +8.4 ps              +8.4 ps
cells slowed for hold       0                    89
==========================  ===================  ===================

Setup did not lose. Its worst path (``u_compactor.dy_count[3]`` to
``a_data[17]``) launches from no register that the hold step slowed, and reads
0.2 ps better after it (7.46 to 7.66 ps). That change was not traced. The worst hold at the
fast corner is now a scan hop in the drain's store at +10.0 ps
(``u_drain.side_data[52]`` to ``u_drain.g_store[6].high[54]/SI``). At the
slow corner it stays ``u_part6`` to ``u_drain.pair_data[502]`` (+8.4 ps
with the partition's early view), which the ECO does not repair since its
hold step works at the fast corner. The sign-off of this database is
``rata_wge_signoff_3``.
