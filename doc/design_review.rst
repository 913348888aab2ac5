=======================================
Guadalope-CGRA cluster: design review
=======================================

1. Method
=========

The plan was reviewed before design work, from the requirements and the plan
alone, in three independent passes that each hunted one kind of failure:
ordinary operation, limits and mode changes, and budgets. The interface
specification was reviewed the same way once it was written, because it
changed parts of the plan. Each finding was worked as a concrete case. The
plan or the specification was then fixed, and each accepted finding is
covered by the test or run named in its row.

2. Findings on the plan
=======================

The findings on the plan are listed in the following table. Test names are
``BENCH:RUN``, where the bench is ``tile`` or ``cluster`` and the run is its
plusargs entry.

.. list-table:: Plan findings
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one credit on the partial-sum port the hop loop is four cycles,
       so the chain carries one sum every four cycles (8 multiply-adds per
       cycle), and a per-firing chain skews tile 7 by 14 cycles.
     - high
     - Partial sums travel once per segment, four-entry receive buffer with
       credits, four waiting segment sums per tile, two-cycle hop.
     - RUNS_R1
   * - R2
     - A registered ready on the result port takes result k twice and never
       k+1 for the ready pattern 1, 1, 0.
     - high
     - Every tile-boundary handshake is credit based; the write-back holds
       four entries per tile; ``net_wr_ready`` steers the output register.
     - RUNS_R2
   * - R3
     - Load, barrier, run reads banks before the fill reaches them; run,
       barrier, store drains rows before their last writes.
     - high
     - A tile passes the token only when empty; the barrier also waits for
       the fill and the write-back; RUN waits for the fill; NOTIFY waits for
       the last beat.
     - RUNS_R3
   * - R4
     - The drain's five-cycle read loop with a two-entry buffer gives 0.4
       beats per cycle.
     - medium
     - Drain buffer of at least six beats, reads issued against free
       entries.
     - RUNS_R4
   * - R5
     - A push in the first cycle after the AHB reset is acknowledged and
       lost.
     - high
     - Bus-facing registers take ``ahb_hresetn`` directly; transfers wait
       for the internal logic.
     - RUNS_R5
   * - R6
     - A reset of one domain alone replays commands, shows phantom queue
       entries or a phantom completion.
     - high
     - Queue cleared on both sides through a reset handshake; completion
       count in the ``ahb_hclk`` domain, advanced by a handshake.
     - RUNS_R6
   * - R7
     - The tile clock gate blocks the synchronous reset, and a tile that
       gates off after a token repeats it.
     - high
     - Gate enables forced on during reset, minimum reset width, idle only
       with every output valid and credit register low.
     - RUNS_R7
   * - R8
     - Two in-window products of 1.5 x 2^(L+78) overflow the 80-bit sum
       without a flag.
     - high
     - 13 guard bits, products reaching them flagged ``ABOVE``.
     - RUNS_R8
   * - R9
     - Same as R2, found in the limits pass.
     - 
     - Merged with R2.
     - 
   * - R10
     - Network port outputs miss 420 ps if counted from the ``core_clk``
       pin.
     - rejected
     - Port budgets count from the mean clock arrival at the port
       registers, which are kept within 30 ps of it.
     - sign-off timing of the ``func`` mode
   * - R11
     - Tile-to-tile chain paths fail hold at FF with 200 ps of unshared
       clock path.
     - high
     - Neighbouring tiles share a branch; west and east inputs get hold
       margin inside the tile from a minimum input delay of -60 ps.
     - flat timing script at FF
   * - R12
     - SRAM inputs fail hold at FF by about 25 ps on 1,700 pins.
     - medium
     - SRAM clocks from an earlier tap of the register tree.
     - cluster hold at FF after the clock tree
   * - R13
     - Gate-level runs of the tile would carry all eight tiles.
     - medium
     - The tile has its own testbench.
     - tile gate-level simulation in sign-off
   * - R14
     - The plan's floorplan figures gave 60.0% utilization.
     - medium
     - Outlines derived from trial synthesis and the tile's real outline.
     - floorplan check script
   * - R15
     - The feeder path uses its whole 6-cycle limit.
     - noted
     - The plan states 6 cycles; 16 FIFO entries cover the 11-cycle credit
       loop.
     - assertion in the feeder
