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
     - ``cluster:test=workload`` (32.00 multiply-adds per cycle), ``tile:test=rate``
   * - R2
     - A registered ready on the result port takes result k twice and never
       k+1 for the ready pattern 1, 1, 0.
     - high
     - Every tile-boundary handshake is credit based; the write-back holds
       four entries per tile; ``net_wr_ready`` steers the output register.
     - ``cluster:test=backpressure``
   * - R3
     - Load, barrier, run reads banks before the fill reaches them; run,
       barrier, store drains rows before their last writes.
     - high
     - A tile passes the token only when empty; the barrier also waits for
       the fill and the write-back; RUN waits for the fill; NOTIFY waits for
       the last beat.
     - ``cluster:test=ordering`` (which took over the barrier run)
   * - R4
     - The drain's five-cycle read loop with a two-entry buffer gives 0.4
       beats per cycle.
     - medium
     - Drain buffer of at least six beats, reads issued against free
       entries.
     - ``cluster:test=stream`` (1.000 beats per cycle)
   * - R5
     - A push in the first cycle after the AHB reset is acknowledged and
       lost.
     - high
     - Bus-facing registers take ``ahb_hresetn`` directly; transfers wait
       for the internal logic.
     - ``cluster:test=ahb_reset``, ``cluster:test=core_reset``
   * - R6
     - A reset of one domain alone replays commands, shows phantom queue
       entries or a phantom completion.
     - high
     - Queue cleared on both sides through a reset handshake; completion
       count in the ``ahb_hclk`` domain, advanced by a handshake; a
       transfer takes effect only at an edge at which ``ahb_hresetn`` is
       high, so a ``CMD_HI`` write that the reset cuts pushes nothing.
     - ``cluster:test=core_reset``, ``cluster:test=ahb_reset``;
       ``cgra_ahb_reset_cut_tb`` (``+test=cut``, ``+test=cut_controls``)
   * - R7
     - The tile clock gate blocks the synchronous reset, and a tile that
       gates off after a token repeats it.
     - high
     - Gate enables forced on during reset, minimum reset width, idle only
       with every output valid and credit register low.
     - ``cluster:test=core_reset``, ``tile:test=reset``
   * - R8
     - Two in-window products of 1.5 x 2^(L+78) overflow the 80-bit sum
       without a flag.
     - high
     - 13 guard bits, products reaching them flagged ``ABOVE``.
     - ``tile:test=reduce``, ``cluster:test=reduce``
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

3. Findings on the specification
================================

The findings on the interface specification are listed in the following
table.

.. list-table:: Specification findings
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Tile 0 sends its last total and gates off; the credit that tile 1
       returns two cycles later reaches a counter behind the closed gate.
       After four runs tile 0 has no credits and the chain hangs.
     - high
     - Credit pulses open the tile gate, and a tile is quiet only with every
       result and partial-sum credit returned.
     - ``tile:test=chain``, ``tile:test=reset``
   * - S2
     - A ``FIRE`` write sent during a run reaches tile 7 about 21 cycles
       after tile 0, so the tiles split their firings into different runs
       and segments pair wrongly from then on.
     - high
     - ``FIRE`` starts a run only in an empty tile and is otherwise ignored.
     - ``tile:test=elementwise``, ``cluster:test=commands``
   * - S3
     - A stream sent to a tile with ``USE_A`` = 0, unequal reuse counts or a
       reduction tile 7 without ``CHAIN_LAST`` stall the cluster with no
       stated outcome.
     - high
     - The outcome (a stall, recovered by core reset) is stated as a rule
       for software; the hardware does not check it.
     - not tested in release 1.0. From release 1.1, ``cluster:test=core_reset``
       runs each order to a stall that the watchdog reports
   * - S4
     - A window overflow and a NaN input both give 0x7FC00000 at the chain
       end, and ``BELOW`` is lost there.
     - high
     - A window overflow gives 0x7FC00001. ``BELOW`` stays visible on the
       tile's east partial-sum port only.
     - ``tile:test=reduce``
   * - S5
     - At ``K`` = 0 a staging bank shared by two tiles caps elementwise mode
       at 16 multiply-adds per cycle.
     - medium
     - Stated: elementwise full rate needs ``K`` >= 1, and each tile's
       staging half wraps after 128 entries.
     - not tested; stated limit
   * - S6
     - The network ports stay live for three cycles after ``core_rst_n``
       falls, while the reset table said they were closed.
     - medium
     - Stated: ready and valid are 0 from the fourth cycle, earlier beats
       are dropped.
     - ``cluster:test=core_reset``, ``cluster:test=ahb_reset``
   * - S7
     - A LOAD that overwrites rows a running RUN still reads can win a bank
       in an idle cycle.
     - medium
     - Stated: a BARRIER is needed, and without it the order is free.
     - not tested; order free
   * - S8
     - Top registers balanced to the tile clock pins launch about 330 ps
       before the tile's input registers capture.
     - medium
     - The top's registers are balanced to the tiles' port registers
       through the tile's Liberty insertion delay.
     - flat timing script at FF
   * - S9
     - ``net_wr_ready`` sampled by a register halves the stream rate.
     - medium
     - Stated: ``net_wr_ready`` steers the output register directly, within
       the 420 ps input budget.
     - ``cluster:test=stream`` (1.000 beats per cycle)
   * - S10
     - ``FU_COUNT`` other than 4 breaks the output format, the neighbour
       pairs or the guard bits.
     - low
     - The formats are defined for 2 to 6 units (interface specification,
       section 6.2); the design is built with 5.
     - CI target ``ci-fu-count``: every run of both benches at ``FU_COUNT``
       2, 3, 4 and 6

Two findings were rejected. The SRAM hold of 55 ps is correct, because the
typical-only SRAM view carries a 10% derate, not 5%. The firing rule keeps
the requirement's stream-state predicates as the ``USE_A`` and ``USE_B``
bits and its barrier counters as the run's firing count, which a barrier
token waits for.

4. Findings of a second review of the plan
==========================================

A second review of the plan reported the cases listed in the following
table. Each was worked against the specification and the RTL, and cases
T1, T2, T4 and T5 were then run as directed tests on the RTL before and
after the fixes (cluster runs ``ordering`` and ``notify_reset``).

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - State
     - Covered by
   * - T1
     - Run, barrier, store, barrier, run: the second barrier does not wait
       for the drain, so the second run can overwrite staging rows that the
       store has not read once the row pointers wrap.
     - high
     - fixed: a barrier also waits until the drain has sent the last beat
       of every earlier STORE. Before the fix the store carried the second
       run's results from its 37th beat on.
     - ``cluster:test=ordering``
   * - T2
     - Configuration reaches tile 7 about 15 cycles after it leaves the
       dispatcher, after the run's operands.
     - high
     - handled: a tile fires only after its ``FIRE`` word, which follows
       its other registers on the same in-order chain.
     - ``cluster:test=ordering`` (new selects and window sent with no
       barrier ahead of the RUN)
   * - T3
     - Window flags have no path to the host.
     - high
     - fixed: a ``result_flags`` tile output carries ``BELOW``, ``ABOVE``,
       ``SPECIAL`` and ``OVERFLOW`` of each chain-end entry, the
       write-back collects them, and ``WINDOW_FLAGS`` shows them with each
       counted NOTIFY (commit a03cdd7).
     - ``cluster:test=flags``, ``tile:test=reduce``
   * - T4
     - After an AHB reset alone, a NOTIFY taken before it completes and is
       counted as new work.
     - high
     - fixed: the queue's clear handshake drops a command that the
       dispatcher holds but has not started and withdraws a NOTIFY in
       progress, and no completion is counted while the queue is closed.
       Before the fix the old NOTIFY was counted once the old STORE ended.
     - ``cluster:test=ahb_reset`` (which took over the NOTIFY reset run)
   * - T5
     - A barrier count reached before the end of a stream leaves results in
       a pipeline that only advances on ``fire``.
     - high
     - handled: the firing count ends the run, and the tile drains after
       its last firing whatever its input FIFOs still hold. A stream may
       run ahead of the firings by at most the FIFO depth, and the next
       ``FIRE`` takes the rows left.
     - ``cluster:test=ordering`` (runs of 37 and 40 firings fed 3 to 16
       rows more)
   * - T6
     - A token that arrives before a tile's count is reached.
     - medium
     - fixed: a BARRIER sends its token once the streams have settled,
       and a tile holds it only while it can still fire on what its FIFOs
       hold, so an armed tile with empty FIFOs passes it (commit a03cdd7).
       Firings fed only by rows left from an earlier RUN are waited for.
       The first fix (commit 9a28553) sent no token without a RUN since
       the last BARRIER, and a STORE then read old rows.
     - ``cluster:test=ordering`` (FIRE, LOAD, BARRIER, RUN, BARRIER,
       STORE), ``cluster:test=leftover`` (fails on the first fix with the
       old rows of tile 7)

5. Findings on the change of unit count
=======================================

The change to five or six units, the window flags and the barrier rule for leftover
rows was reviewed from the requirements, the plan and the changed interface
specification alone. The findings are listed in the following table.

.. list-table:: Findings on the change of unit count
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Five or six units, ``K`` = 0, ``FIRE`` = 16: four firings reserve all eight
       output entries, firing 4 is held, and the results of firings 0 to 3
       stay in a pipeline that advances only on ``fire``. The tile stops
       for good.
     - high
     - The output FIFO holds 8 x ``E`` entries, 16 at six units, enough
       for every firing in flight, 16 at five units.
     - ``tile:test=credit`` (``K`` = 0, 40 firings, result credits held)
   * - U2
     - RUN leaving four rows, BARRIER, ``FIRE`` = 8, BARRIER: the tile
       fires four times and keeps their results in its pipeline, so it is
       never quiet and the barrier never completes.
     - medium
     - Listed as a stall in the specification: a BARRIER while a tile has
       fired part of its run and has no operands for the rest. The quiet
       rule for an armed, starved tile applies only before its first
       firing.
     - ``cluster:test=core_reset`` (``FIRE`` = 8 on 4 leftover rows holds
       a NOTIFY uncounted for 3,000 cycles, then ``core_rst_n`` and a
       checked run); from release 1.1 the watchdog reports it
   * - U3
     - NOTIFY, RESULTS queued: RESULTS clears the flags about 10 ns after
       ``DONE_COUNT`` counts the NOTIFY, before the host can read them.
     - medium
     - ``WINDOW_FLAGS`` is taken with the NOTIFY's completion and changes
       only when a NOTIFY is counted or ``ahb_hresetn`` is asserted.
     - ``cluster:test=flags``; ``cgra_notify_reset_tb`` (``core_rst_n``
       0 to 12.75 cycles after the NOTIFY starts)
   * - U4
     - CONFIG ``FIRE`` followed at once by BARRIER: a token that meets the
       ``FIRE`` word at a tile may see a remaining count of 0 and pass.
     - medium
     - A token never leaves a tile before every configuration word that
       reached the tile ahead of it has taken effect.
     - ``cluster:test=leftover``
   * - U5
     - ``WINDOW_FLAGS`` reset: the register table says 0 after
       ``ahb_hresetn``, the flag section said that reset kept them.
     - low
     - The register is cleared by ``ahb_hresetn``, and the core-side
       collection is not.
     - ``cluster:test=ahb_reset``
   * - U6
     - A total with ``ABOVE`` and ``BELOW`` both set read as rounded
       under "if only ``ABOVE`` is set".
     - low
     - Reworded: ``ABOVE`` without ``SPECIAL`` gives 0x7FC00001.
     - ``cluster:test=flags``
   * - U7
     - RUN of 40 rows with ``FIRE`` = 16: the FIFOs fill, the operand
       generator never goes idle and the next BARRIER never starts its
       token.
     - low
     - Listed as a stall: a RUN must not send more rows than the armed
       firings and the 16 FIFO entries take.
     - ``cluster:test=core_reset`` (RUN of 40 rows with ``FIRE`` = 16
       holds a NOTIFY uncounted for 3,000 cycles, then ``core_rst_n`` and
       a checked run); from release 1.1 the watchdog reports it
   * - U8
     - ``FIRE``, LOAD, BARRIER completes with the tiles armed, so "write
       other registers after a barrier" allows writes during a run.
     - low
     - Other registers must be written only while the remaining count is
       0 and the pipeline is empty.
     - specification only, no run
   * - U9
     - The trial counts at five and six units add 180 registers a unit,
       where the unit's stages need about 260: the trial netlists dropped
       the elementwise outputs of units 4 and 5.
     - low
     - Cell counts taken again from the RTL with the two-entry packing:
       27,142 cells at five units and 29,148 at six, so five units come
       nearest 320,000 placed cells and ``FU_COUNT`` is 5.
     - plan section 9, sizing record in ``runs/``. Recounted with release
       1.0's constraints: 27,161 cells at five units and 29,180 at six
   * - U10
     - The plan's outline figures are those of four units.
     - low
     - Outlines derived again from the six-unit synthesis.
     - ``ci-floorplan`` check on the new placement

6. Findings on the watchdog (release 1.1)
=========================================

The watchdog of release 1.1 changes the architecture, so it was reviewed in
the same way from the requirements, the plan and the changed interface
specification alone, with concrete cases: a limit write during a barrier,
expiry in the cycle in which the token returns, each reset alone in
mid-stall, a stall with the interrupt disabled and then enabled, and a
report meeting reads, writes and a completion. The findings are listed in
the following table.

.. list-table:: Findings on the watchdog
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A BARRIER stalls with eight commands queued behind it. The host's
       next ``CMD_HI`` write is held by the full queue with wait states
       for ever, so the single AHB master can never read the report.
     - high
     - While ``IRQ_STATUS[1]`` is 1, a ``CMD_HI`` write to a full queue
       completes with ERROR and pushes nothing, and a write already held
       when the bit is set does so too.
     - ``cluster:test=core_reset`` (queue filled behind the stall without
       ``CHAIN_FIRST``, the held push ends with ERROR at the report)
   * - W2
     - A RUN after a 65,536-beat LOAD waits for the fill for 65,536
       cycles, and a BARRIER after 65,535 elementwise firings at one per
       four cycles waits 262,140 cycles. A limit chosen from network
       pauses alone reports both although nothing is stalled.
     - high
     - The specification charges a LOAD's or STORE's transfer to the next
       command that needs the unit, and a run's firings to the BARRIER,
       and gives the rule for choosing ``LIMIT`` and the range that 20
       bits cover.
     - specification only. ``cluster:test=workload`` runs the longest legal
       wait of the benches, a barrier of 8,192 firings
   * - W3
     - A reported BARRIER stays held and the host writes the same limit
       again, or a higher one: "reported once" and "a new limit reports it
       again" give different outcomes.
     - medium
     - Every limit that reaches the core, an equal one too, arms the held
       command again: it is reported at once if its wait has reached the
       limit, otherwise when it does.
     - ``cluster:test=core_reset`` (overfill: a lower limit mid-stall is
       reported at once, the same value again is reported again),
       ``cluster:test=ahb_reset``
   * - W4
     - Three writes of ``WATCHDOG`` in three cycles: one handshake cannot
       carry each value within the stated bound.
     - medium
     - A value may be replaced by a later write before it is sent. Only
       the last value is sure to arrive, and whether a replaced one
       reports a command is free.
     - specification only
   * - W5
     - ``LIMIT`` = 1 with short CONFIG commands gives a report every two
       core cycles, faster than the report handshake.
     - medium
     - Reports made while one is on its way are delivered together and
       set the bit once.
     - ``cluster:test=commands`` (``LIMIT`` = 1 against queued CONFIG
       commands)
   * - W6
     - A report queued behind another when ``core_rst_n`` falls, or made
       just before ``ahb_hresetn`` is released: the reset rows promised
       bounds that a queued report cannot meet.
     - medium
     - The bounds are 16 ``ahb_hclk`` cycles before ``core_rst_n`` (4 with
       nothing on its way) and 24 cycles after the release of
       ``ahb_hresetn``.
     - specification only. A ``core_rst_n`` in the window where a report
       may be lost, and a late report after ``ahb_hresetn``, are not
       tested
   * - W7
     - An AHB reset drops a PATTERN that waits for a blocked generator,
       while the reset table said that the wait count goes on.
     - medium
     - A command that ``ahb_hresetn`` drops or withdraws ends, and the
       count restarts with the next. A command that stays held keeps its
       count.
     - ``cluster:test=ahb_reset`` (a held BARRIER keeps its count and a new
       limit reports it again). A dropped waiting command is not tested
   * - W8
     - A read or a write of 1 to ``IRQ_STATUS[1]`` spans an address phase
       and at least one wait state, so "the same cycle" as a report was
       undefined, and a report during the write's wait states could be
       cleared unseen.
     - medium
     - A transfer's cycle is the one that ends where ``ahb_hreadyout``
       returns to 1. A write of 1 clears the cause only if no report came
       since its address phase.
     - ``cluster:test=core_reset`` (writes of 1 to ``IRQ_STATUS[1]`` back to
       back across a report). The same-cycle alignment is reached by phase,
       not forced
   * - W9
     - A driver polling ``STATUS`` for ``QUEUE_FULL`` clears a
       clear-on-read ``STATUS.STALL`` without looking at it.
     - medium
     - ``STATUS.STALL`` is a copy of ``IRQ_STATUS[1]``, which only a
       write of 1 clears.
     - ``cluster:test=core_reset`` (``STATUS`` read back to back across a
       report, and polled during the stall)
   * - W10
     - The begin and end of a command are internal, so a test that sees
       only the ports cannot tell whether a wait equal to ``LIMIT`` must
       be reported.
     - medium
     - Begin and end are the dispatcher's events. A port-level test
       allows 8 cycles either way.
     - ``cluster:test=workload`` (``LIMIT`` 9 cycles above and below the
       barrier's wait as measured from the ports)
   * - W11
     - A stream sent to a tile with ``USE_A`` = 0, or tiles of one stream
       with different firing counts, complete their BARRIER while the
       leftover rows fit in the FIFO, so no stall and no report follow.
     - medium
     - Section 6.3 states that these two orders stall only once the
       leftover rows exceed the FIFO's free entries, and that the
       watchdog reports the command that waits on the blocked unit.
     - ``cluster:test=core_reset`` (each of the six orders made to stall,
       reported, recovered by ``core_rst_n`` and followed by a checked run)
   * - W12
     - A ``WATCHDOG`` write during a long ``core_rst_n`` cannot reach the
       core within the first crossing row's bound.
     - low
     - That row applies while ``STATUS.CORE_RESET`` is 0, and a second row
       gives the bound after it falls.
     - specification only
   * - W13
     - The plan's list of clock crossings leaves out the limit and the
       stall report.
     - low
     - Both are added to the plan and to the sign-off configurations.
     - ``cluster-eco`` sign-off, crossings
   * - W14
     - Wording: a PATTERN waits for ever only for a generator that never
       becomes idle, writes to the new bits also differ from release 1.0,
       and the same-cycle rule for ``IRQ_STATUS`` was given twice.
     - low
     - Reworded, and the sentence on PATTERN taken out.
     - specification only

7. Findings on the 1.333 GHz grade
==================================

The speed grade of 1.333 GHz (the plan, section 10) changes the timing
architecture, so it was reviewed in the same way from the requirements, the
plan and the interface specification alone. The cases worked were a
tile-crossing chain path at SS with OCV, a chain input's hold at FF, the
network read port, a feeder stage at the far end of the row, a scan link
across clock leaves and across tiles, and the crossings between
``ahb_hclk`` and ``core_clk`` under a bound of one core period. The plan's
figures on Vt mix, idle power, clock trees, IR drop and scan order were
recomputed. The findings are listed in the following table.

.. list-table:: Findings on the 1.333 GHz grade
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The read port loads its 128 data registers and its last register on
       the registered ready alone, and the plan rests the change on
       ``port_valid`` marking every beat. That holds only while no beat
       waits in those registers, which held their word until the next beat
       in release 1.1. Beat A is taken at edge k with ``net_rd_ready`` at 1,
       the fill's write of A waits in cycle k + 1 because an operand read
       takes its bank (interface specification, section 5.3), and
       ``net_rd_valid`` is 0 in cycle k + 1. Edge k + 1 then loads the bus's
       idle value over A while ``port_valid`` still marks it. The plan
       states neither that a beat always leaves these registers at the next
       edge nor that every reader qualifies data and last with
       ``port_valid``. The valid path itself fits, about 180 ps of 305 ps
       (estimate).
     - medium
     - The plan states that the data and last registers are a plain stage
       whose beat moves into the two-entry skid buffer at the next edge
       whenever ``port_valid`` is 1, that the skid buffer's registered free
       count sets ``net_rd_ready``, and that the fill reads data and last
       only with a valid.
     - ``cluster`` bench at 0.75 ns with a LOAD beside a RUN on the same
       banks and ``net_rd_valid`` low in the cycle after each beat, and
       ``cluster:test=stream`` at 0.75 ns (1.000 beats per cycle)
   * - G2
     - Each tile checks its port paths from the mean clock arrival with its
       own clock path derated. The chain output's 25 ps at FF and the chain
       input's clock term of 26 ps therefore already carry 5% of the clock
       path inside the two tiles (about 307 ps a side at SS). The -35 ps
       minimum input delay (25 ps, less 40 ps of skew and 20 ps of OCV on
       the unshared path at FF) and the 35 ps of OCV in the 110 ps between
       the tiles count that path again. About 17 ps of the 74 ps of hold
       delay on every chain input is counted twice, which costs about 47 ps
       of setup at SS. At SS about 31 ps of the 35 ps in the 110 ps are
       counted twice as well. No path fails, because the worst chain input
       meets setup by about 100 ps.
     - low
     - The 110 ps and the minimum input delay count only the OCV of the
       clock path above the tile clock pins (about 43 ps a side at SS, 4 ps
       in all). The minimum input delay is then about -18 ps and the hold
       delay about 57 ps. Otherwise the plan names the 17 ps of hold and
       31 ps of setup as margin.
     - flat timing check at SS and FF at 750 ps, flat slack of the chain
       paths against the two tiles' port slacks
   * - G3
     - The scan ports are timed at the core period, and they leave 60 ps
       between the tiles at both grades (``scan_in`` 585 ps at 750 ps, less
       the latch's 375 ps and 150 ps). The chain paths across the same
       channel take 95 ps for the 40 ps of neighbour skew, 35 ps of OCV and
       20 ps of wire. The 60 ps are the terms of the minimum delay (40 ps of
       skew and 20 ps of OCV at FF) applied to the maximum. With both tiles
       at their budgets a tile-to-tile scan path is 375 + 150 + 95 + 140 +
       25 = 785 ps at 750 ps, 35 ps over, and 867.7 ps at 833.3 ps.
       Counting only the OCV above the tile pins (G2), the crossing still
       needs 40 + 21 + 4 = 65 ps.
     - medium
     - The scan crossing takes the chain's 110 ps out of the latch's
       150 ps, which the latch beside its port buffer (the plan, section
       10.8) does not need. ``scan_out`` becomes 250 ps at 750 ps and
       292 ps at 833.3 ps, and ``scan_in`` stays 585 ps and 627 ps. If the
       latch needs its 150 ps, ``func`` holds ``scan_en`` at 0 by case
       analysis, as in functional use, and the scan ports are timed in
       ``shift`` alone, where the latch leaves 5 ns.
     - flat timing check at SS at 750 ps and 833.3 ps (tile-to-tile scan
       paths), ``tile_1333`` sign-off, port budgets
   * - G4
     - The stitching of the plan's section 10.8 puts each chain's last flop
       beside its latch, but places neither the ``scan_in`` pins nor a
       chain's first flop, while ``scan_in`` to the first flop has 140 ps
       at 750 ps. With the leaves taken in bands of rising y, chain 0 lies
       in the southern quarter of the 176 um tile. A ``scan_in`` pin among
       the chain pins of the reduction band (y 148 to 176 um) is then 100 to
       130 um from the first flop, about 90 to 120 ps of wire at the 0.9 ps
       per um of the token's 670 um route (section 4.2), before the port
       buffer, setup and clock term.
     - medium
     - Each chain's walk begins at the leaf nearest its ``scan_in`` pin, and
       the plan places the ``scan_in`` and ``scan_out`` pins at the heights
       of their chains' bands. The case does not arise if ``func`` holds
       ``scan_en`` at 0 (G3).
     - ``tile_1333`` sign-off (``scan_in`` paths), placement check of the
       floorplan and scan targets
   * - G5
     - The clock term of the ``net_wr_ready`` path is given as 13 ps of
       offset and 41 ps of 5% OCV on about 410 ps of insertion, and section
       10.6 repeats 41 ps. 5% of 410 ps is 20.5 ps. An input port has no
       launch clock path inside the cluster, and the same section counts 5%
       once at FF (30 ps). The slack at the 37.5 ps port skew bound is about
       +5 ps if the constraints also derate a launch term of the input
       delay, which the plan does not state, and about +25 ps if they do
       not.
     - low
     - The plan states how the OCV enters the port budgets, on the capture
       clock alone or also on a launch term with its reason, and gives the
       clock term and the slack at the bound from it.
     - ``cluster_1333`` sign-off, port budgets (clock term of the
       ``net_wr_ready`` path)
   * - G6
     - The interface specification gives ``core_clk`` as 1.2 GHz only, and
       the range of ``LIMIT`` as 1,048,575 cycles (874 us), which is 786 us
       at 750 ps. A host that sets ``LIMIT`` for a legal wait of 800 us from
       the specification's clock writes 960,000, which expires after 720 us
       at 1.333 GHz and reports a stall that is not one. While the report
       stands, a ``CMD_HI`` write to a full queue ends with ERROR and pushes
       nothing.
     - medium
     - The specification's clock table gives both grades, and section 4.4
       gives the range in cycles with both times (874 us at 1.2 GHz, 786 us
       at 1.333 GHz). Every other bound of the specification is in cycles
       and holds at both.
     - specification only
   * - G7
     - The plan gives no resolution time or MTBF for its two-flop
       synchronizers. The bound of one core period limits the path to the
       first flop, but a core-side first flop resolves in one core period
       less clock-to-output, setup and 25 ps of uncertainty, which the grade
       shortens by 83.3 ps. Every core-side MTBF falls by e^(83.3 ps / tau),
       a factor of 64 at a tau of 20 ps, at SS and 100 C.
     - low
     - The plan derives the MTBF at SS and 100 C for both grades from the
       kit's synchronizer flop and the toggle rates of the queue pointers
       and handshakes, and uses a third flop where it falls short.
     - derivation in the plan, no run
   * - G8
     - The leakage model 0.544 x (1 + 9.1 s) mW gives 0.84 mW at the
       release's 5.9%, not the 0.87 mW summed. 0.544 mW is the base that
       fits the tile's 6.6%. Fitted to the cluster's 5.9% the base is
       0.566 mW, and the rows at 10%, 20% and 32% read 1.08, 1.60 and
       2.21 mW. The ratios stay 11.3%, 11.6% and 12.0%, and the conclusion
       stands.
     - low
     - Base fitted to the cluster's share, or one model per level.
     - power check at 750 ps (measured ratio)
   * - G9
     - The table of scan links counts 2,852 + 5,766 = 8,618 links stitched
       by location and 8,199 + 474 = 8,673 ordered by leaf. Reordering keeps
       the flops and the chains, so both columns hold the same number of
       links, and one of them misses 55.
     - low
     - Both columns counted again from the two netlists, with the links to
       and from the lockup latches counted alike.
     - hold-cell count on the final netlist

The cases that hold are listed in the following table with their figures.
Figures on release 1.1's layout at 750 ps are estimates.

.. list-table:: Cases that hold at 1.333 GHz
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Figures
     - Covered by
   * - Tile-crossing chain path at SS with OCV
     - 210 + 110 + 405 + 25 = 750 ps. The 110 ps hold 40 ps of neighbour
       skew (13 ps measured), 35 ps of OCV on 2 x 350 ps, 21 ps of wire
       with the late derate and 14 ps to spare. The worst chain input of
       the first layout meets setup by about 100 ps of 405 ps.
     - flat timing check at SS at 750 ps, ``tile_1333`` sign-off
   * - Chain input hold at FF
     - The sender holds 25 ps after its mean arrival and the receiver
       assumes -35 ps, so a chain input needs 35 + 26 + 8 + 5 = 74 ps of
       data delay. A port buffer with three delay cells gives about 93 ps
       at FF and takes about 250 ps of the 405 ps at SS. The overlap of G2
       is margin, not a shortfall.
     - flat timing check at FF, ``tile_1333`` sign-off, hold at FF
   * - ``net_wr_ready`` to the drain's output register
     - 275.8 ps of 305 ps at SS (+29.2 ps) without the 93.7 ps of hold
       cells, about +5 ps at the 37.5 ps port skew bound. At FF the path
       needs about 44 ps and keeps about 41 ps of slack from the port and
       13 ps from the slot data without delay cells.
     - ``cluster_1333`` sign-off, port budgets and hold at FF
   * - Feeder stage at the far end of the row
     - Six edges from the address register to the FIFO entry, within the
       bound of 6 cycles. The stage across the width to the east slice
       keeps +91 ps, the load enable of the feeder's port registers +35 ps,
       the feeder's port register to tile 7's south pin +323 ps of the
       cluster's 750 - 25 - 308 = 417 ps, and the credit flag back across
       the width +316 ps.
     - ``cluster_1333`` sign-off, ``cluster`` bench at 0.75 ns (feeder
       assertion)
   * - Scan link across two clock leaves, hold at FF
     - A link from Q to SI has about 25 ps of clock-to-output and wire at
       FF against 8 ps of uncertainty, about 5 ps of hold time and a few ps
       of OCV on the leaf drivers, so it takes about 10 ps of capture
       lateness without a hold cell. Hold does not depend on the period and
       both modes use the same tree, so the figure is the same in ``shift``
       at 10 ns and in ``func`` at 750 ps. The tile's 37 ps of skew calls
       for up to about 27 ps of delay on the worst link. Ordered by leaf,
       474 links cross leaves and 230 carry a hold cell, against at most
       1,323. The lockup latch gives the next tile's first flop 375 - 60 =
       315 ps of hold margin at 750 ps and 4,940 ps in ``shift``.
     - scan shift check at 100 MHz, ``tile_1333`` sign-off, hold at FF in
       both modes, hold-cell count
   * - Crossings between ``ahb_hclk`` and ``core_clk``
     - Data qualified by a two-flop synchronizer is taken at least one
       destination period after the first flop captures the qualifier, so
       a data path of at most 750 ps keeps at least 750 ps on the core side
       and 2.5 ns on the AHB side. The Gray pointer from the core changes at
       most once per 750 ps, and the bound keeps its bit-to-bit skew within
       one source period, as 833.3 ps did at 1.2 GHz. The watchdog's
       latencies are in cycles, and a faster core only shortens them.
     - ``cluster_1333`` sign-off, crossings
   * - Vt mix, clock trees, power and IR drop
     - SLVT 7.7% of the tile (2,727 of 35,223) against 32%. Tree margins
       73, 23, 170, 107 and 24.5 ps. Full load 0.87 + 135.31 x 10/9 =
       151.2 mW, idle 16.97 mW, 11.2%. IR drop 0.17% x 10/9 = 0.19% of
       0.6% and 0.86% x 10/9 = 0.96% of 1.4%, an upper bound because the
       SRAMs' 92 mW do not scale. Release 1.1 had 8 x 4,411 + 3,723 =
       39,011 scan hold cells, 11.6% of 335,806 cells, and 70% fewer leaves
       at most 1,323 in the tile and 1,116 in the top.
     - power check at 750 ps, IR drop in sign-off, clock tree figures in
       the run record

The findings were answered as given in the following table. The runs named
are the sign-off runs of run 027 and the release run of run 028.

.. list-table:: Resolution of the 1.333 GHz findings
   :header-rows: 1
   :widths: 6 54 40

   * - ID
     - Resolution
     - Seen in
   * - G1
     - The plan (section 10.2) states that the read port's data registers
       are a plain stage whose beat always leaves at the next edge, to the
       fill or the skid buffer, and that every reader qualifies data and
       last with a valid. The RTL was read against each statement.
     - the cluster benches at 0.8333 and 0.75 ns, with equivalence of the
       routed cluster to its RTL
   * - G2
     - Kept: the doubly counted OCV is named as margin in the plan
       (section 10.1).
     - flat timing check at both grades
   * - G3
     - The scan budgets changed: 130 ps for the latch, 95 ps for the
       channel and half the period less 250 ps for the receiver. The tile's
       constraints and both tile configurations give them.
     - ``tile`` and ``tile_1333`` sign-off, flat timing check
   * - G4
     - The first flop of each chain lies in the chain's own band, near the
       west end; at 750 ps the tile's ``scan_in`` paths kept +49 to +63 ps
       of a 140 ps budget before the change of G3 (flow's estimate, run 027).
     - ``tile_1333`` sign-off
   * - G5, G8, G9
     - Arithmetic and tables of the plan corrected.
     - the plan, section 10
   * - G6
     - The interface specification (section 4.4) states that the limit
       counts core cycles, so software sets it from the part's core clock.
     - the specification
   * - G7
     - Open: no MTBF is derived, because the kit gives no metastability
       data (plan, section 10.9).
     - README, open items
