Own checks 2: nine checks on the final databases of both levels
===============================================================

``scripts/own_checks.sh`` ran on the final databases of the partition
(``wge_part_signoff_7``) and the top (``rata_wge_hold_eco_2``) at commit
``cd8236b``, 11:46 to 13:03 on 1 to 4 cores, beside the top's sign-off runs
and the fresh clone's build. It now has nine checks: the top's layout
targets and the combined IR drop joined the seven of ``own_checks_1``.

::

    == scan_part: pass        scan_shift: wge_part passed, 2 chains
    == scan_top: pass         scan_shift: rata_wge passed, 18 chains
    == xcheck: pass           xcheck: 808 core samples, 91 APB samples, 0 errors
    == part_gate_bench: pass  part_gate_bench: 20 of 20 runs passed
    == part_floorplan: pass     pass  utilization 52.2% (cells, taps and macros over the core, fill left out), final target 53%
    == top_floorplan: pass      pass  outline 559.656 x 279.450 um, aspect 2.0027, 2:1 within 1%
    == combined_ir: FAIL      combined_ir: FAILED: .../build/signoff/rata_wge/report.json unread: [Errno 2] No such file or directory
    == vt_share: pass         engine (8 x wge_part + rata_wge): 480 SLVT of 268178 cells, 0.18% (limit below 32%)
    == flat_timing: pass
    own_checks: 8 passed, 1 failed

The combined IR step failed because the top's sign-off ``rata_wge_signoff_4``
had started at 12:42 and had emptied its report folder. Flat timing also
reads that run's exported netlists and parasitics, which it found already
written. Once the sign-off had ended, both steps ran again on the same
databases, ``OWN_CHECKS_ONLY="combined_ir flat_timing" scripts/own_checks.sh``
(a switch added to the script for this)::

    == combined_ir: pass
    VDD: pass  combined 18.64 mV, 2.664% of 0.7 V (at most 3.0%) at u_part6/u_xbuf.u_low.u_macro (312.344, 73.536)
    VSS: pass  combined 18.47 mV, 2.639% of 0.7 V (at most 3.0%) at u_part5/u_xbuf.u_low.u_macro (169.976, 73.536)
    == flat_timing: pass
    flat_timing: func slow setup 7.7 ps, hold 6.3 ps, hold inside a partition 17.2 ps, unannotated nets 0, untimed register pins 0, slew violations 0
    flat_timing: func fast setup 294.1 ps, hold 3.6 ps, hold inside a partition 3.6 ps, unannotated nets 0, untimed register pins 0, slew violations 0
    flat_timing: shift slow setup 3448.9 ps, hold 6.3 ps, hold inside a partition 17.2 ps, unannotated nets 0, untimed register pins 0, slew violations 0
    flat_timing: shift fast setup 3668.9 ps, hold 3.6 ps, hold inside a partition 3.6 ps, unannotated nets 0, untimed register pins 0, slew violations 0
    own_checks: 2 passed, 0 failed

Flat timing gave the same figures as in the first pass. So all nine checks
pass on these databases.

Figures
-------

==================================  ====================================================
check                               result
==================================  ====================================================
scan shift                          partition 2 chains (2,129 and 2,130 flip-flops), top
                                    18 chains, with the partition's final netlist in
                                    each instance
four-state run                      no control output unknown after reset
partition testbench on gates        20 of 20 runs
partition utilization               52.2% (target 53%)
top layout targets                  outline 2.0027:1, channels 11.856 to 11.904 um, pin
                                    sides and order, macro orientations, routing
                                    layers, 18 chains
combined IR at 1.25 x peak          2.664% VDD (18.64 mV, in ``u_part6``), 2.639% VSS
                                    (18.47 mV, in ``u_part5``), against 3%; of it
                                    16.4 mV is the top's drop at the partition's
                                    pins. Estimate: the memories' power is the
                                    specification's typical figure
SLVT share                          0.17% partition, 0.25% top, 0.18% engine
flat timing, ``func``               setup +7.7 ps (SS), hold +6.3 ps (SS), +3.6 ps (FF),
                                    the latter inside a partition
flat timing, ``shift``              setup +3,448.9 ps (SS), hold +6.3 ps (SS), +3.6 ps
                                    (FF)
==================================  ====================================================

Flat timing's worst hold at the fast corner is now inside a partition
(+3.6 ps), where the partition alone reads +5.6 ps. Before the hold ECO it
was the top's scan hop at +1.8 ps. A hold ECO inside the partition would
change its views, which every stage of the top reads, so it was not tried.
