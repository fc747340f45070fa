Top routing repair 1: the sixth top's last router violations rerouted
=====================================================================

This run went on from the sixth top's detailed routing
(``rata_wge_route_6``; its routed database and every earlier stage are
unchanged) with one new stage, ``flow/rata_wge/route_repair.tcl``, between
detailed routing and the ECO, on 8 threads.

The sixth top's router kept 4 violations at two spots from its sixth pass to
its thirtieth, both beside a partition's west edge: ``net13899``'s V6 via at
(286.672, 110.608) um, whose M6 pad reached 43 nm over the end of
``u_part2``'s VDD strap (a short), and ``net14959``'s M7 wire 8 nm from the
end of a VDD strap over ``u_part0`` (spacing). A second ``detailed_route``
on a routed top reroutes everything, and clearing the other nets' guides
gave hundreds of thousands of violations (that run's record).

The stage
---------

``route_repair.tcl`` reads the router's last violation report
(``reports/5_2_route_drc.rpt``, every line parsed, by
``flow/scripts/drc_report.tcl``) and reroutes only the signal nets it names,
with every other wire held where it is:

* every other routed net is made special for the session: its wire's
  segments, patches and vias are copied as special boxes, which the router
  treats as fixed metal, and the wire itself is detached and kept aside. Its
  guides are dropped (the router rejects guides on a special net, DRT-0218);
* the stored pin access is cleared. With it kept, the router routed the two
  nets clean and then stopped while writing its results (DRT-0300,
  "Preferred access point is not found"), leaving them unrouted;
* the named nets lose their wires and guides, are routed globally again
  (the only routable nets left: 2 nets, 4 s) and then in detail;
* the held nets get their own wires back and become regular nets again.

In a first trial with the nets' old guides kept, ``net13899`` routed clean
and ``net14959`` kept its violation through 30 passes: its guides led
through the one gcell column whose M7 track passes the strap's end. New
guides took both nets onto M3 and M2, ``net13899`` in the center channel and
``net14959`` in the band along ``u_part0``'s west edge that the partition's
abstract leaves free of metal.

The stage took 86 s::

    Violations before repair: 4, on 2 signal nets: net13899 net14959
    Held 33158 nets as special metal (754474 shapes)
    [INFO GRT-0014] Routed nets: 2
    detailed routing: 1 violation after its first pass, 0 after its second
    wire: 194 um (23 um M2, 170 um M3), 34 vias
    Routing violations after repair: 0

Both databases written as DEF (``write_def``) differ only in the NETS
entries of ``net13899`` and ``net14959``; the header, components, pins,
special nets and every other net are the same text.

The ECO on the repaired database swapped the same 213 cells and ended at
the same figures as on the sixth top (setup +6.0 ps, hold +1.6 ps, no slew
or capacitance violation).

.. image:: rata_wge_repair_1_spot1.png
   :alt: M6 (green), V6 (black) and M7 (red) around (286.67, 110.6) um after the repair; the box marks the old via's pad

*Spot 1 after the repair, 1.6 um square around (286.67, 110.6) um, M6
green, V6 black, M7 red (``scripts/draw_window.py`` on the final GDS): the
box marks where ``net13899``'s V6 via stood, beside the end of ``u_part2``'s
M6 VDD strap; no signal metal is left there.*

.. image:: rata_wge_repair_1_spot2.png
   :alt: the same layers around (4.48, 100.32) um after the repair; the box marks the old spacing violation

*Spot 2, around (4.48, 100.32) um: the box marks the old spacing violation
of ``net14959`` beside the end of a VDD strap over ``u_part0``.*

Sign-off
--------

``signoff run signoff/rata_wge.toml -j 7 --record`` on the repaired final
database, with ``signoff/pending`` still listing the routing, lvs and drc
misses of the sixth top, took 44 min. Routing, lvs and drc passed every item
and failed only on those rows ("nothing fails under the pending row: remove
the row"); the rows are now removed. The other 25 checks passed as on the
sixth top; goals stays open on the locked bound for depth 4.

=====================  ================================  ==============================
check                  this run                          the sixth top
=====================  ================================  ==============================
routing (router)       0 violations, 0 shorts, 0 opens   4 at two spots
                       of 33,209 signal nets
lvs                    0 shorts, 0 opens of 33,211 nets  1 short (VDD to net13899)
drc                    0 violations (the deck ran on     2 (M6.AUX.3 at net13899's
                       314 of the die's 1,568 windows;   via)
                       534,624 markers in 20 rules that
                       stock blocks break too are not
                       judged)
setup, func SS         +6.47 ps                          +6.51 ps
hold                   +1.64 ps                          +1.64 ps
ir (VDD / VSS)         1.872% / 1.870%                   1.872% / 1.870%
power (TT)             427.6 mW                          427.6 mW
wire length            516,947 um, 415,330 vias          516,948 um
=====================  ================================  ==============================

A second whole run, ``signoff run signoff/rata_wge.toml -j 3 --out ...`` in
a folder of its own, on the same database with the rows removed (1 h 41 min
at 3 jobs, drc alone 6,053 s) ended::

    SIGNOFF OPEN rata_wge (not signed off): 29 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, faults

with routing, lvs and drc passing and the recorded figures compared
(record, 18 of 18).

Own checks
----------

``scripts/own_checks.sh`` on this run's final databases: all six pass.
Both partition chains and all 18 top chains shift; the four-state run
passes; the partition's floorplan check reads 52.2%; the SLVT share is
0.17%, 0.35% and 0.19%. Flat timing, now with each scan flip-flop's
``SE`` held in place of the ``scan_en`` port in ``shift`` (with the port held,
OpenSTA timed none of the 14,576 scan inputs behind clock gates) and every
register's active data pin required to be timed::

    func  slow  setup   +6.5 ps  hold +17.4 ps
    func  fast              hold  +1.6 ps (+3.7 ps inside a partition)
    shift slow              hold +17.4 ps
    shift fast              hold  +1.6 ps (+3.7 ps inside a partition)
    0 nets without parasitics, 0 untimed register pins, 0 slew violations
