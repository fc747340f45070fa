Integration notes
=================

Rata-WGE is delivered as one hard block, ``rata_wge``, that contains eight
placed instances of the partition ``wge_part``. This note tells you how to
place and connect it in a compute tile. The ports and registers are specified
in the interface document.

Placement and pins
------------------

The tile scratchpad abuts the block's north edge. The ingress, descriptor and
drain pins sit on that edge in the scratchpad's pin order, centered on the
die, so the scratchpad's fixed pins line up with them without crossing. All
other pins enter on the south edge.

======  =================================================================
edge    pins, west to east
======  =================================================================
north   ``desc_valid``, ``desc_ready``, ``desc_data[0]`` to ``[31]``,
        ``ing_valid``, ``ing_ready``, ``ing_data[0]`` to ``[127]``,
        ``drn_valid``, ``drn_ready``, ``drn_last``, ``drn_data[0]`` to
        ``[255]``, at a pitch of 0.24 um (five M5 tracks)
south   ``scan_in[0]`` to ``[17]``, ``scan_en``, ``test_mode``, ``clk``,
        ``rst_n``, ``presetn``, ``pclk``, the APB pins, ``scan_out[0]`` to
        ``[17]``, at a pitch of 0.096 um
======  =================================================================

The order is the scratchpad's bit order: its descriptor, ingress and drain
buses from west to east, each with its handshake pins first and then its data
from bit 0 upward. ``flow/rata_wge/pin_order.tcl`` writes the pin list
``flow/rata_wge/pin_order.txt`` from that rule. If the scratchpad's order
changes, change the rule there and rebuild the top.

Clocks and resets
-----------------

``clk`` runs at 900 MHz and ``pclk`` at 100 MHz, with no phase relation.
Both resets may be asserted asynchronously. Each is synchronized inside the
block, on its own clock, for assertion and release, so hold each reset for
the minimum length that the interface document gives. In scan test,
``test_mode`` = 1 lets the reset pins drive the block's resets directly.

Timing budgets
--------------

The block is timed at the slow corner (SS, 0.63 V, 100 C) with 35 ps of setup
and 8 ps of hold uncertainty and 5% on-chip variation. Port budgets count from
the mean clock arrival at the port registers.

==========================  ==============  ====================  =====
ports                       input delay     output delay          clock
==========================  ==============  ====================  =====
``ing_*``, ``desc_*``,      445 ps          500 ps                clk
``drn_*``
``apb_*``                   5 ns            5 ns                  pclk
every port in scan shift    3 ns            3 ns                  10 ns
==========================  ==============  ====================  =====

Every port is registered at the block's edge, except that ``drn_ready``
also enables the drain output register directly, so the drain runs at one
beat per cycle. The constraints are in ``constraints/rata_wge_func.sdc`` and
``constraints/rata_wge_shift.sdc``.

Scan
----

The block has 18 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 15 are the partitions' (two each), chain 16 holds the top's
``clk`` registers and chain 17 its ``pclk`` registers. Every chain lies in one
clock domain, so no lock-up latch is needed. ASAP7's scan flip-flop has only
an inverting output, so a chain can invert the shifted data. The pattern tool
takes the inversion from the netlist.

Hand-off views
--------------

``make handoff`` builds both levels and collects the views in
``build/handoff/``:

=============  ==============================================================
view           file
=============  ==============================================================
GDS            ``rata_wge.gds`` (the partition's GDS in its eight instances)
LEF            ``rata_wge.lef``, the top's abstract
Liberty        ``lib/rata_wge_slow.lib``, ``_typical`` and ``_fast``, each
               written in a session of its own with one corner loaded, and
               their early copies ``lib/rata_wge_slow_min.lib``,
               ``_typical_min`` and ``_fast_min`` for hold
netlist        ``netlist/rata_wge.v`` and ``netlist/wge_part.v``
SPEF           ``spef/rata_wge.spef`` and ``spef/wge_part.spef``
SDC            ``sdc/rata_wge_func.sdc`` and ``sdc/rata_wge_shift.sdc``
=============  ==============================================================

The Liberty views are timing models (OpenROAD's ``write_timing_model``):
each setup and hold check at an input is one number, and each delay from a
clock to an output a table over the output's load. Read them with these
conditions in mind:

* Each check holds at one pair of edges. The clocks are timed at the slews
  that the SDC's ``BUFx4`` port drivers give them (``clk`` 47 ps slow, 24 ps
  fast; ``pclk`` 17 and 9 ps), each data input at 15 ps (slow) or 8 ps (fast)
  for setup and at 0 ps for hold. A slower edge at a port makes the block's
  first cell slower than the view says; time such a port flat, with the
  netlist and SPEF.
* The checks include the SDC's 5% on-chip variation (10% on the SRAMs)
  inside the block: the flow times each input's checks with and without the
  derates, matches the second against the model's own values, and writes the
  first (``flow/scripts/derate_checks.tcl``). The delay arcs from the clocks
  to the outputs are written without it, so that your own derates apply to
  them as to any cell. Do not derate the views' checks again.
* ``rst_n`` and ``presetn`` keep the model's check values: their bound in the
  SDC is a ``set_max_delay`` that ignores clock latency.
* The model times each clock-to-output arc late: each table holds the
  latest arrival at the output, over every path from the clock. The
  earliest arrival can be far earlier, where an output is fed both by short
  and by long paths (``drn_valid`` at the slow corner and 4 fF: 654 ps early
  against 912 ps late, run ``rata_wge_route_8``), and the cells' Liberty
  gives early analysis smaller input capacitances as well. Each ``_min``
  copy holds the same checks and output transitions, with every
  clock-to-output delay table moved by the earliest less the latest arrival
  of that output and edge, read in the same session
  (``flow/scripts/min_arcs.tcl``): by up to 279 ps (slow), 212 ps (typical)
  and 176 ps (fast) at the top's outputs, and up to 14 ps at the
  partition's (run ``rata_wge_route_8``). Read it for the min analysis,
  after the late view and before any timing, e.g. ``read_liberty -corner
  slow -min rata_wge_slow_min.lib``. A tool that takes one view a corner
  times hold from the block's outputs too kindly, by as much as those
  figures.

The partition's own views, which the top's flow reads, are written the same
way, at the slews that the top's tree and wires give its pins (clock 125 ps
slow, 100 ps fast; data 100 and 85 ps for setup, 0 ps for hold). The top's
final timing report and its views read the partition's early copies for the
min analysis. Its placement, tree, routing and ECO stages read the late views
only, so their hold repair sees paths out of the partitions up to 14 ps
kindly; flat timing across the hierarchy (``make signoff``) judges those
paths.
