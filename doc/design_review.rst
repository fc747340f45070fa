Design review
=============

The design was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case. The table gives the case,
its severity, the fix that is now part of the specification, and the test or
run that covers it. A second review of the design added the cases S1 to S3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A 36 um column of top logic between ``u_part1`` and ``u_part2`` was three
       times the 12 um channel limit, and its north half held the residue SRAM,
       the segment table and 8,000 to 11,000 cells in about 4,000 um2 (84 to 97%
       full).
     - The top's logic lies in a strip along the north edge. Every channel is at
       most 12 um, and the broadcast and drain reach the spine through the
       center channel.
     - The top floorplan script's channel and aspect check, and the congestion
       map at global placement and routing. Runs ``rata_wge_route_2`` to
       ``rata_wge_route_6``: the routed top keeps its channels at 11.856 to
       11.904 um. Run 3 left 227 of overflow after the first global routing
       pass, at the foot of the center channel, not in the north strip; with
       the broadcast trees planned in the strip, runs 4 to 6 left none. The
       router's violations after 30 passes lay beside the north partitions
       along the channels and at the strip's lower edge in run 5 (134); in
       run 6, with the partitions' edge bands open on M5 and M6, 4 remained at
       two spots at a partition's west edge, none in the north strip, and the
       route repair stage rerouted their two nets with every other wire held
       (run ``rata_wge_repair_1``: 0 violations, sign-off routing, lvs and drc
       pass). Run 7 left no overflow and 2 violations after 26 passes; the
       route repair rerouted their one net, and sign-off routing, lvs and drc
       pass (``rata_wge_route_7``). Run 8, whose global route repairs slew
       with a margin, left no overflow and routed to 0 violations after 25
       passes; sign-off routing, lvs and drc pass (``rata_wge_route_8``).
   * - R2
     - high
     - Chunk 0's 64 X beats arrive back to back, so a partition gets 8 beats in
       8 cycles, but each beat needed two writes through one 64-bit port.
     - The two X macros are split by token half, so one beat writes one word
       into each in one cycle. The double buffer is by address.
     - Bench runs ``workload`` and ``short_packs`` with the ingress at full rate.
   * - R3
     - high
     - A 48-token pack keeping 15, 16 and 9 tokens deadlocked: the short block's
       X needed the buffer that block 0 still read, while block 0's last dY beats
       waited behind the X flush.
     - X residues leave only after the pack's last raw dY beat. An RTL assertion
       in each partition checks that no X beat arrives into a full X slot,
       which is what X leading dY by more than one block would cause.
     - Bench run ``padded`` (the 15/16/9 pack and packs with early padding).
   * - R4
     - high
     - A pack of one 32-token padding segment sent no block, so the tile was
       never drained, or the previous tile was drained in its place.
     - A pack with no kept token sends one all-zero block marked first and
       last. Its tile drains as +0.0.
     - Bench run ``empty`` (an all-padding pack between two normal packs) and
       the N = 0 pack of ``desc_errors``.
   * - R5
     - high
     - A core reset alone let an APB write to ``CTRL`` complete while the core
       was in reset. An APB reset alone left two copies of the control state in
       disagreement.
     - Core registers are owned by ``clk``. An access to them completes on the
       core's acknowledge, and with ``apb_pslverr`` while the core is in reset.
     - Bench runs ``reset_core`` and ``reset_apb``, each reset alone in
       mid-traffic with an APB access waiting.
   * - R6
     - high
     - With each rail's bumps 70.7 um apart diagonally, a grid measured in ASAP7
       gives about 2.6% of drop at peak, over the top's share.
     - The drop budget is shared 2.1% top and 0.3% partition. M8 and M9 straps
       are sized for the checkerboard, and each bump feeds the straps at several
       points across its pad.
     - Early grid analysis from the bump map at floorplan, and sign-off ir at
       both levels with the bumps as sources. Runs ``wge_part_signoff_3``
       (0.259% VDD, 0.241% VSS), ``rata_wge_repair_1``,
       ``rata_wge_route_7`` and ``rata_wge_route_8`` (each 1.872% VDD,
       1.870% VSS).
   * - R7
     - medium
     - A raw chunk that completes no block kept the residue SRAM busy for about
       380 cycles while the dY window held about 60 cycles of work, giving about
       1,107 cycles per block at 20% padding.
     - Dense beats wait in a 64-entry queue in the residue SRAM's spare words.
     - Bench run ``padded``, which prints ``cycles_per_block_padded``.
   * - R8
     - medium
     - Back-to-back 16-token packs took 1,024 + 128 cycles each because every
       pack waited for its drain.
     - The drain reads in bank cycles that the lanes leave free, including the
       group 0 cycles of the next pack's first block. Lanes wait only for
       undrained columns.
     - Bench run ``short_packs``, which fails above 4,096/d + 200 cycles per
       block and prints ``cycles_per_block_short`` (2,068 at d = 2).
   * - R9
     - medium
     - A registered ready stayed high at the edge after the reset asserted and a
       beat was lost. A register behind a closed clock gate kept its power-up
       value through a synchronous reset.
     - Ready and valid are gated by the synchronized reset, and every clock
       gate's enable includes the reset.
     - Bench run ``reset_core`` (a transfer offered in every cycle around the
       assertion), the four-state Icarus run, and gate simulation from random
       starts (sign-off gatesim passes at both levels, runs
       ``wge_part_signoff_3``, ``rata_wge_repair_1``, ``rata_wge_route_7`` and
       ``rata_wge_route_8``), and the partition testbench's five runs on the
       partition's final netlist from three random starts and from all ones
       (``scripts/part_gate_bench.sh``, 20 of 20 pass).
   * - R10
     - medium
     - Data differing in 16 of 32 bits with the invert line at 1 toggled 17 of
       33 lines, and the uncoded header added 9, so the bus reached 77 of 141
       lines.
     - The invert decision counts the invert line, and the header is a fifth
       coded segment. The worst case is 69 of 142 lines.
     - Formal proof of the encoder's toggle bound and of decode(encode(x)) = x,
       and an RTL assertion in the broadcast that checks the same bounds on
       the bus registers in every cycle of every bench run (all 12 top runs
       pass with it). With bit 5 of every encoder's toggle count held at 1,
       the ``workload`` run stops on it after 132 ns.
   * - R11
     - medium
     - A partition outline sized at 53% from the first synthesis lands at 59 to
       69% once scan and repair have grown the cells.
     - The outline comes from a trial placement with measured growth and is
       fixed at RTL freeze.
     - The utilization check on the placed database of every run, and on the
       final database against 53% (52.2%, run ``wge_part_signoff_3``).
   * - R12
     - low
     - A drain stall that held an issued update for a cycle stretched read to
       write-back to seven cycles.
     - Every stall is taken at issue, at a window boundary.
     - An RTL assertion on the read to write-back distance, exercised by
       ``backpressure`` with long drain stalls.
   * - S1
     - high
     - A reset synchronizer with asynchronous assertion pulled ``drn_valid``,
       ``ing_ready`` and ``desc_ready`` low at an arbitrary time, inside the
       setup window of the scratchpad's flip-flops, which are not being reset.
     - Each reset synchronizer asserts and releases on its own clock edge (two
       plain flip-flops), so every port signal changes only after a clock edge.
       The reset's minimum length includes the synchronizer.
     - Bench runs ``reset_core`` and ``reset_both``; the crossing check on the
       final netlist.
   * - S2
     - high
     - The residue SRAM was placed R90, which rotates its bit cells against the
       fin direction and cannot be manufactured.
     - Every macro is placed R0, R180, MX or MY. The north strip is as deep as
       the unrotated SRAM needs, and the top outline was derived again.
     - The floorplan check, which rejects any 90-degree orientation.
   * - S3
     - medium
     - Random FP8 codes include NaN and infinity, so after a few blocks almost
       every accumulator holds NaN or infinity, the adders hardly toggle and the
       peak-power run understates the load while hiding arithmetic errors.
     - The workload draws only finite codes and the bench checks that every
       drained value is finite. Special values have their own run.
     - Bench run ``workload`` (finite check) and ``special``.
