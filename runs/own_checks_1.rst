Own checks 1: seven checks on the eighth top, the partition testbench on gates added
=====================================================================================

``scripts/own_checks.sh`` at commit ``f780354``, 05:13 to 06:30 on 8 cores,
on the final databases of runs ``wge_part_signoff_3`` and
``rata_wge_route_8``. It now runs seven checks: the partition testbench on
the partition's final netlist (``scripts/part_gate_bench.sh``) joins the six
of earlier runs. Its four-state run read the RTL of commit ``724dddd``, with
the broadcast's toggle-bound assertion.

Flat timing reads sign-off's exported netlists and parasitics, and the top's
sign-off (``rata_wge_signoff_1``) was running beside it and had written them
again. It was therefore run again alone after that run ended
(``scripts/flat_timing.sh``, 3 min 26 s), with the same figures.

::

    == scan_part: pass
    scan_shift: wge_part passed, 2 chains
    == scan_top: pass
    scan_shift: chain 16 pass, 256 bits out after exactly 4907 cycles
    scan_shift: chain 17 pass, 5119 bits out after exactly 44 cycles
    scan_shift: rata_wge passed, 18 chains
    == xcheck: pass
    xcheck: 808 core samples, 91 APB samples, 0 errors
    == part_gate_bench: pass
    part_gate_bench: 20 of 20 runs passed on /var/cache/rata-wge/build/wge_part/6_final.v
    == part_floorplan: pass
      pass  utilization 52.2% (cells, taps and macros over the core, fill left out), final target 53%
    == vt_share: pass
    vt_share: pass  wge_part: 50 SLVT of 29480 cells, 0.17% (limit below 32%)
    vt_share: pass  rata_wge: 80 SLVT of 32338 cells, 0.25% (limit below 32%)
    vt_share: pass  engine (8 x wge_part + rata_wge): 480 SLVT of 268178 cells, 0.18% (limit below 32%)
    == flat_timing: pass
    flat_timing: func slow setup 7.5 ps, hold 6.3 ps, hold inside a partition 17.2 ps, unannotated nets 0, untimed register pins 0, slew violations 0
    flat_timing: func fast setup 294.1 ps, hold 1.8 ps, hold inside a partition 3.6 ps, unannotated nets 0, untimed register pins 0, slew violations 0
    flat_timing: shift slow setup 3448.9 ps, hold 6.3 ps, hold inside a partition 17.2 ps, unannotated nets 0, untimed register pins 0, slew violations 0
    flat_timing: shift fast setup 3668.9 ps, hold 1.8 ps, hold inside a partition 3.6 ps, unannotated nets 0, untimed register pins 0, slew violations 0
    own_checks: 7 passed, 0 failed

The partition testbench on gates
--------------------------------

Its five runs, as ``signoff/wge_part.toml`` lists them, each from three
random starts (``+verilator+rand+reset+2`` with seeds 1 to 3) and from all
ones, on ``build/wge_part/6_final.v`` with the kit's cell models (written
for Verilator by ``tb/gate/kit_cells.py``) and the register files' models.
Build 1 min, runs 2 to 3 min at 4 side by side.

::

    pass  run1.seed1  +test=dense +part=0 +period_ns=1.111 +verilator+rand+reset+2 +verilator+seed+1
    pass  run2.seed1  +test=x_late +part=5 +seed=1 +period_ns=1.111 +verilator+rand+reset+2 +verilator+seed+1
    pass  run3.seed1  +test=x_late +part=2 +case=part_special +seed=2 +period_ns=1.111 ...
    pass  run4.seed1  +test=random +part=7 +seed=3 +invert=random +reset_at=15000 +period_ns=1.111 ...
    pass  run5.seed1  +test=random +part=3 +case=part_special +seed=4 +period_ns=1.111 ...
    ... (20 lines, all pass)

On a copy of the netlist with one ``XNOR2`` of lane 0's FP32 adder
(``_41314_``, on ``exponent_up_two[1]``) made an ``XOR2``, 0 of 20 runs
passed:

::

    FAIL  run1.seed1  +test=dense +part=0 ...
            BENCH FAIL: pack 0 column 0 row 7 (tile row 7): drained c4ae3208, expected c5b76208 (cycle 4218)
    FAIL  run2.seed1  +test=x_late +part=5 +seed=1 ...
            BENCH FAIL: pack 0 column 4 row 0 (tile row 40): drained 468069c0, expected 478069c0 (cycle 4232)
    part_gate_bench: FAILED: 0 of 20 runs passed
