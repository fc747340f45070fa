Partition sign-off 3: the clean build at the frozen outline signs off
=====================================================================

The clean build of ``wge_part_rebuild_1`` (frozen RTL, frozen outline)
missed sign-off on IR drop (0.313% against 0.3%) and on the slew of 27
scan-enable pins (333.8 ps against 320 ps). This run changed the partition
flow for both causes, built the partition again from its floorplan on the
Makefile's 8 threads, and ran the whole ``signoff run signoff/wge_part.toml
-j 4 --record`` on it, with the lock compared. This build is the one the top
now uses (``build/wge_part``).

Cause of the drop, and the strap pitch
--------------------------------------

The IR map of the failed run, binned in 10 um squares, had its worst drops
in the column of rows between 110 and 120 um, beside the east banks:
2.14 mV at (118.7, 62.4) and 1.52 to 1.58 mV in the squares at y = 20 to 40
and 70 to 80 um, against 0.4 to 0.7 mV over most of the core (and 1.81 mV
beside each X buffer). The banks stand flush with the west and
east core edges, and the rows between their halos run from 11.224 to
119.178 um. The M5 strap pairs, at a 2.7 um pitch, stood 0.68 um inside the
west halo's edge but 1.66 um short of the east one, and the rows' ends there
hold the banks' clock buffers and repair buffers, which draw the most
current. The rows are 108.0 um long, exactly 40 pitches, so no offset could
put a pair beside both halos at that pitch.

The strap pitch is now 2.688 um (56 M5 tracks) with an offset of 2.46 um. The
grid then has a pair at x = 11.328 um, 0.104 um inside the west halo's edge,
and one ending at 119.16 um, 0.08 um short of the east one. The X buffers'
placement follows the straps as before.

Slew on the scan-enable nets
----------------------------

Repair after global routing now works to 15% under the slew limit. On this
build it found one net over that margin and added one buffer. The
worst slew at sign-off is now 268.2 ps at SS (``_39212_/A1``), against
333.8 ps on the scan-enable pins before. Since the margin added only one
buffer, most of the change must come from the new placement under the
changed grid. Only this one build was run, so the two causes are not
separated, and the margin stays as a guard.

Build
-----

Stage times on 8 threads: floorplan to detailed placement about 3 min,
clock tree 49 s, global route 180 s, detailed route 1,494 s (0 violations),
fill, GDS, extracted timing and the three views about 2 min::

    Cells: 29480, 4090.3 um2 without fill and taps, taps 47.5 um2,
           macros 1591.7 um2, utilization 52.2%
    worst slack max slow 23.2 ps
    worst slack min fast  5.6 ps

.. image:: wge_part_signoff_3.png
   :alt: partition after routing: four banks at the west and east edges, two X buffers at the south edge, cells between

Sign-off
--------

::

    SIGNOFF PASS wge_part: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    setup_slack_ns=0.023191 hold_slack_ns=0.005623 cell_area_um2=4090.3
    power_mw=51.572 wire_length_um=1.7089e+05 timed_endpoints=18772

=====================  =====================  =====================
check                  rebuild 1 (2.7 um)     this build (2.688 um)
=====================  =====================  =====================
IR drop VDD            0.306% (2.14 mV)       0.259% (1.81 mV)
IR drop VSS            0.313% (2.19 mV)       0.241% (1.69 mV)
worst drop at          row ends, east banks   ``u_xbuf.u_low`` macro
worst slew, SS         333.8 ps (27 pins      268.2 ps
                       over 320 ps)
setup, slow            +22.9 ps               +23.2 ps
hold, fast             +7.0 ps                +5.6 ps
placed cells           29,569                 29,480
verdict                SIGNOFF FAIL           SIGNOFF PASS
=====================  =====================  =====================

The VDD drop map of this run (1 um bins; white is no drop, full red is the
0.3% limit; ``scripts/ir_map.py`` on sign-off's ``ir/VDD.voltage.csv``):

.. image:: wge_part_signoff_3_ir.png
   :alt: VDD drop map, faint red over the logic rows, strongest in the rows' ends and at the two X-buffer macros

The worst point is now inside the west X buffer's register file, whose power
is only what its typical Liberty states, so the drop figures are estimates.
Five of 8,635 bins exceed half the limit.

The mutant draw passed (93.3% of all, 90% of control mutants). These
survived: a bank's ``lane_read`` stuck at 1 (extra reads only), the
sequencer's ``slot_full[0]`` inverted and ``~read_slot`` stuck at 0 in
``next_slot`` (the X-slot check that the top's dense beat order never
exercises), and the accumulate pipeline's ``busy`` inverted (ORed with the
sequencer's busy). They are the known weaknesses listed in the verification
document.

The partition's hold margin of 5.6 ps is 2.1 ps below the previous build's.
Flat timing found that margin about 5 ps worse inside the top, so the top's
hold repair now adds 15 ps at the partitions' clock pins.
