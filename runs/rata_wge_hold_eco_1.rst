Top hold ECO 1: delay buffers on the routed database, rejected by sign-off
=========================================================================

This run went on from the eighth top's threshold-voltage ECO
(``rata_wge_route_8``; every earlier stage and the partition are unchanged)
with two new stages on 8 threads, ``flow/rata_wge/hold_eco.tcl`` and
``flow/rata_wge/setup_recover.tcl``, at commit ``2ed1d3d``.

What set the hold margin
------------------------

Sign-off read the top's hold at +1.8 ps at the fast corner, in ``func`` and
``shift`` alike, and flat timing read the same. A listing of the final
database at the fast corner, with the test controls held as sign-off holds
them, found 785 endpoints under 15 ps and 76 under 10 ps. 64 of the 76 are
scan hops, a flip-flop's ``QN`` wired straight to the next flip-flop's
``SI``, and 12 are inputs of the residue SRAM (``wd_in``, ``addr_in``).
The worst::

    u_drain.side_data[236]/QN to u_drain.side_data[229]/SI   +1.8 ps
      launch clock 313.5 ps (clkbuf_leaf_153), capture 364.9 ps (clkbuf_leaf_154)

The clock reaches the capturing flip-flop 51 ps after the launching one
(26 ps of it common to both paths), and the 39 ps of clock-to-``QN`` leave
1.8 ps once the hold time and the 8 ps of uncertainty are taken. Hold repair at global routing
had mended these endpoints to its 10 ps margin, and detailed routing's clock
and data wires took that back. The threshold-voltage ECO could not slow
them, because such a path has no cell between its two flip-flops. Their
setup slack was 860 ps or more (the SRAM inputs 191 ps or more), so a
buffer costs them nothing.

The stages
----------

``hold_eco.tcl`` reads the ECO's database and extraction, times hold from
the partitions' outputs with their early views as final timing does, and
puts one ``BUFx2_ASAP7_75t_R`` ahead of each endpoint under 10 ps whose
setup keeps 60 ps. The buffer takes every input of the endpoint's cell on
that net. Every other cell is locked while the buffers are legalized, and
only the changed nets and the endpoint cells' other input nets are routed
again, with every other wire held as special metal (the routing repair's
held reroute). ``setup_recover.tcl`` then speeds up, by swaps alone, the
cells on each path that fell under the setup slack that the hold ECO started
from.

Three tries failed before this one, each at the router:

* With only the changed nets rerouted, 3 shorts on M2 stayed for 30 passes,
  each between a new ``SI`` net and a net beside that pin. The router
  computes every pin's access afresh in a held reroute, and the neighbour's
  held wire sat on the new access to ``SI``.
* Two free sites around each buffer (placement padding) moved the buffers
  and left 8 violations, the same three among them.
* Rerouting the endpoint cells' other input nets too (the scan-enable leaf
  nets and data nets) cleared all but 2, both shorts at the ``SI`` pins of
  ``u_drain.g_store[1].high[112]`` and ``u_drain.g_store[5].low[20]``, at
  9.7 ps and 9.8 ps before the ECO. A second reroute of the named nets in the
  same session stopped with DRT-0218 (guides not connected).

The stage therefore leaves those two endpoints as they are, by name, with
that reason in the script, and the fourth try routed clean::

    Endpoints under 10.0 ps at the fast corner: 76
    Endpoints to buffer: 74; left as they are: 2
    Placed 74 buffers (BUFx2_ASAP7_75t_R)     max displacement 2.9 um
    Nets to route again: 250
    Held 33571 nets as special metal (680287 shapes)
    violations after each pass: 966, 152, 81, 7, 7, 0
    After the hold ECO: worst setup 6.9 ps (slow), worst hold 9.7 ps (fast)
    Recovery setup round 1: 1 endpoints under 7.5 ps, 16 cells faster, worst setup now 9.7 ps

The rerouted wires cost the worst setup path, ``u_compactor.dy_count[3]``
to ``u_compactor.a_data[17]``, 0.6 ps, spread in shifts of 0.1 to 0.3 ps
over its stages. Which rerouted wires cause them was not traced. The
recovery swapped 16
cells on that path (11 R to L, 5 L to SL), which left it faster than before
the ECO. The stages took 597 s and 59 s.

.. image:: rata_wge_hold_eco_1.png
   :alt: the top after the hold ECO, the 74 new buffers marked in green, most in the drain's store in the north strip

*The top after the hold ECO (``DRAW_MARK='hold_eco_*' scripts/draw_layout.sh``):
partitions grey, SRAMs blue, cells red, clock tree black, the 74 buffers
green. Most sit in the drain's store, whose scan hops span the widest clock
skew.*

Result
------

The flow's final timing (extracted, partitions' early views for hold):

==========================  ===================  ===================
figure                      before (route 8)     after
==========================  ===================  ===================
setup, slow corner          +7.5 ps              +9.7 ps
hold, fast corner           +1.8 ps              +9.7 ps
hold, slow corner           +8.4 ps              +8.4 ps
top cells                   32,338               32,412
==========================  ===================  ===================

The top's sign-off of this database (``signoff run signoff/rata_wge.toml
-j 7 --record``, started 10:50) passed slack with hold +9.7 ps, electrical,
ir, lvs, gatesim, mutants and 20 more checks, and failed routing::

    FAIL  routing      5 of 8 items passed, 2038 s
            fail rules/Corner_Spacing/M2: 2 ... _02296_ and clknet_leaf_175_clk_regs at 311.749 97.335 um, ...
            fail rules/Corner_Spacing/M3: 36 ... _01103_ and net5938 at 272.187 194.767 um, _01112_ and _01114_ ...
            fail rules/Corner_Spacing/M4: 4 ... _01053_ and net7660 at 272.939 192.708 um, ...

The router's own report had read 0 violations. 30 of the 42 name a new
buffer's net or a scan-enable leaf net (``net7577`` to ``net7676``), both
rerouted by the stage; the rest name other nets in the same areas of the
drain's store and the broadcast, among them the buffered endpoints' driver
nets (``_01114_``), which were rerouted too. This is the weakness of the held reroute that the
seventh top had already shown (8 corner-spacing violations against held
metal, run ``rata_wge_route_7``): the router does not keep its new wires at
the corner spacing of the special metal that stands in for the held nets.
The run was stopped before its drc check, and its ``--record`` wrote
nothing. Both stages were taken out of the flow again (their scripts are in
commit ``2ed1d3d``), and the hold repair was done by swaps alone
(``rata_wge_hold_eco_2``).
