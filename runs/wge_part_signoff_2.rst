Partition sign-off 2: the same layout against the current files
===============================================================

The top's first sign-off run found the partition's report older than
``rtl/top/wge_top_drain.v``, which the partition's bench reads through the
top (the drain's pair registers and slot release came after the partition's
first sign-off). ``signoff run signoff/wge_part.toml -j 6`` on the same
partition layout (``wge_part_route_3``) and the current files gave::

    SIGNOFF PASS wge_part: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

with the lock compared this time, and the figures of the first run: setup
+25.3 ps, hold +7.7 ps, 52.2% utilization, 51.57 mW. The run took 16 min.
