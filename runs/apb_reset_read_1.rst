APB reset across the answer of a read
=====================================

The interface requires ``apb_prdata`` to be 0 in every cycle in which
``apb_pready`` is not 1 for a read. The top gated ``apb_pready`` with the
synchronized APB reset but wired the bridge's ``prdata`` and ``pslverr``
registers straight to the ports, and those clear one ``pclk`` edge after the
synchronizer's output asserts.

The top testbench gained a monitor of the APB outputs in every ``pclk`` cycle
of every run (from the first APB reset on) and, in ``reset_apb``, a sweep of
``presetn`` across the answer of a ``CTRL`` read of 1: 10 offsets one
``pclk`` cycle apart in each of 8 phase bins of ``pclk`` against ``clk``,
with ``pclk`` at 10.043 ns. Each cut read is followed by a read of ``CTRL``
once the interface and the core are seen out of reset, and the run requires
that every phase bin crossed the answer.

On the RTL before the gate, ``signoff run --only design,bench`` failed only
``reset_apb``::

    BENCH FAIL: apb_prdata is 00000001 while apb_pready is 0 (pclk cycle 1488) (clk cycle 13455)

With the error limit raised, 8 of the 80 cut reads showed the value, one in
each phase bin, with bench seeds 1, 2 and 3. With ``apb_prdata`` and
``apb_pslverr`` gated like ``apb_pready``, all 12 runs pass, the sweep
crossing the answer in 8 of 8 bins. Sign-off's faults check now plants the
ungated ``apb_prdata`` (``tests/cases/faults/apb_prdata_ungated.patch``) and
the bench catches it.

The bench's APB master used to drop a transfer at the first edge that
sampled ``presetn`` low. An answer at that edge still completes, so it now
holds the transfer until the interface is in reset; without that the
existing check of data outside a read's completion failed on the mended RTL.
