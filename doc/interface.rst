=====================================
Guadalope-CGRA cluster: interface
=====================================

1. Overview
===========

The cluster (``cgra_cluster``) is a stream-dataflow compute block for BF16
inference. A host writes 64-bit commands over a 32-bit AHB-Lite slave. The
dispatcher executes them in order: it loads operands from the network read
stream into a scratchpad of 16 banks, configures and starts eight identical
tiles (``cgra_tile``), collects their results in four staging banks and sends
them out on the network write stream.

This document specifies everything that can be seen at the ports of both
levels, the register and command formats, the arithmetic bit for bit and the
outcome wherever two requests meet on one resource. The reference model in
``model/`` implements sections 5 and 6. Floorplan, clocking and budgets are
in the plan.

Every time below is in cycles of ``core_clk`` unless it names ``ahb_hclk``.

2. Clocks and resets
====================

The two clocks are asynchronous to each other.

.. list-table:: Clocks
   :header-rows: 1

   * - Port
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.2 GHz
     - tiles, scratchpad, staging, address generators, dispatcher, network ports
   * - ``ahb_hclk``
     - 400 MHz
     - AHB-Lite slave, command queue write side, registers, ``irq``

``core_rst_n`` is asynchronous and active low. It must stay low for at least
16 ``core_clk`` cycles with the clock running. Its release may come at any
time. ``ahb_hresetn`` follows AHB-Lite: it is released on a rising edge of
``ahb_hclk`` and must stay low for at least 2 ``ahb_hclk`` cycles.

A reset of one domain alone leaves the other domain working. The effects are
given in the following table.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Event
     - Core domain
     - AHB domain
   * - ``core_rst_n`` low
     - Every tile, address generator, feeder, write-back and network port
       returns to its reset state. ``net_rd_ready`` and ``net_wr_valid`` are
       0 after the third rising edge of ``core_clk`` that follows the fall
       of ``core_rst_n``, until it rises. A read beat transferred at one of
       those three edges is dropped, and a write beat carries its STORE's
       row. Commands in flight are abandoned. Scratchpad and staging
       contents are kept.
     - Commands not yet read by the core side are dropped. ``STATUS.CORE_RESET``
       reads 1 and a write of ``CMD_HI`` gets an ERROR response, until the
       core side has left reset and the queue is cleared on both sides.
       ``DONE_COUNT`` and the interrupt registers keep their values.
   * - ``ahb_hresetn`` low
     - Commands not yet started are dropped, including one that the
       dispatcher has read and holds for its resources. A command being
       executed completes, except NOTIFY, which is withdrawn and never
       counted.
     - All registers return to their reset values. A transfer that arrives
       before the internal logic is ready is given wait states, never dropped.

A command is never executed twice, and ``DONE_COUNT`` never advances without
a NOTIFY having completed in the core domain.

The tile's ``core_rst_n`` is synchronous and active low, driven by the
cluster's reset tree. While it is low every tile clock gate is open.

3. Cluster ports
================

The cluster's ports are listed in the following table. Network and AHB-Lite
ports are driven by registers next to the pins.

.. list-table:: ``cgra_cluster`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``net_rd_valid``, ``net_rd_data``, ``net_rd_last``
     - in
     - 1, 128, 1
     - core
     - network read stream
   * - ``net_rd_ready``
     - out
     - 1
     - core
     - read stream ready, from a register
   * - ``net_wr_valid``, ``net_wr_data``, ``net_wr_last``
     - out
     - 1, 128, 1
     - core
     - network write stream
   * - ``net_wr_ready``
     - in
     - 1
     - core
     - write stream ready
   * - ``ahb_hclk``, ``ahb_hresetn``
     - in
     - 1
     - 
     - AHB-Lite clock and reset
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - ahb
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ahb
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ahb
     - interrupt, active high, from a register
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 5
     - 
     - scan shift enable and chain inputs (0 in functional use)
   * - ``scan_out``
     - out
     - 5
     - 
     - scan chain outputs

Both streams use valid/ready. A beat is transferred on a rising edge of
``core_clk`` with valid and ready both 1. ``net_wr_valid``, ``net_wr_data``
and ``net_wr_last`` hold their values while ``net_wr_valid`` is 1 and
``net_wr_ready`` is 0. ``net_rd_ready`` comes from a register. While no LOAD
is active the skid buffer takes at most two beats, which the next LOAD
writes first. ``net_wr_ready`` steers the output register directly, so a
STORE sends one beat in every cycle in which ``net_wr_ready`` is 1.

4. AHB-Lite registers
=====================

4.1 Transfers
-------------

The slave decodes ``ahb_haddr[11:0]`` and ignores the upper bits.
``ahb_hburst`` and ``ahb_hprot`` are accepted and do not change the
response. Only 32-bit transfers (``ahb_hsize`` = 2) are supported. An ERROR
response takes two cycles: ``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 1, then
``ahb_hreadyout`` = 1 with ``ahb_hresp`` = 1. ERROR is given for:

* an offset other than those in section 4.2,
* a transfer with ``ahb_hsize`` other than 2,
* a write of ``CMD_HI`` while ``STATUS.CORE_RESET`` is 1,
* a write of ``CMD_HI`` to a full queue while ``IRQ_STATUS[1]`` is 1
  (release 1.1).

Writes to read-only registers are ignored with an OKAY response. IDLE and
BUSY transfers get a zero-wait OKAY. After ``ahb_hresetn`` is released,
``ahb_hreadyout`` is 1 in the first cycle, and a transfer that arrives
before the slave's internal logic has left reset (at most 4 ``ahb_hclk``
cycles) is given wait states until it can be completed.

4.2 Register map
----------------

The registers are listed in the following table. Reset values apply after
``ahb_hresetn``.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CMD_LO``
     - RW
     - 0
     - bits 31:0 of the next command
   * - 0x04
     - ``CMD_HI``
     - W
     - 0
     - a write pushes ``{HWDATA, CMD_LO}`` into the command queue; reads return 0
   * - 0x08
     - ``STATUS``
     - R
     - 0x4 or 0x5
     - bit 0 ``CORE_RESET``, bit 1 ``QUEUE_FULL``, bit 2 ``QUEUE_EMPTY``,
       bit 3 ``STALL``, a copy of ``IRQ_STATUS[1]`` (release 1.1)
   * - 0x0C
     - ``DONE_COUNT``
     - R
     - 0
     - number of completed NOTIFY commands, modulo 2^32
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 enables the completion interrupt, bit 1 the stall interrupt
       (release 1.1)
   * - 0x14
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 is set by each completed NOTIFY, bit 1 by each stall that the
       watchdog reports (release 1.1); a bit is cleared by writing 1
   * - 0x18
     - ``WINDOW_FLAGS``
     - R
     - 0
     - window flags of the reduction results, section 4.3
   * - 0x1C
     - ``WATCHDOG``
     - RW
     - 0
     - bits 19:0 ``LIMIT``, the watchdog limit in ``core_clk`` cycles, 0 turns
       the watchdog off (release 1.1, section 4.4)

``irq`` is ``(IRQ_STATUS[0] & IRQ_ENABLE[0]) | (IRQ_STATUS[1] & IRQ_ENABLE[1])``,
registered. Unused bits read 0 and ignore writes. Release 1.0 has no
``WATCHDOG`` register, gives ERROR for offset 0x1C, reads bit 3 of
``STATUS`` and bit 1 of ``IRQ_ENABLE`` and ``IRQ_STATUS`` as 0, and ignores
writes to those bits.

Every NONSEQ or SEQ transfer is given at least one wait state. A write
takes effect, and a read takes its data, at the rising edge of ``ahb_hclk``
at which ``ahb_hreadyout`` returns to 1. An event in the cycle that ends at
that edge is in the same cycle as the transfer. A transfer for which
``ahb_hresetn`` is low at that edge is abandoned and has no effect: a write
of ``CMD_HI`` then pushes nothing.

The command queue holds 8 commands. A write of ``CMD_HI`` to a full queue is
held with wait states until an entry frees. From release 1.1, while
``IRQ_STATUS[1]`` is 1, such a write completes with ERROR and pushes
nothing, and a write already held when the bit is set does so too, so that
a stall behind a full queue never holds the bus. ``QUEUE_EMPTY`` is 1 when every
pushed command has been read by the dispatcher. ``CORE_RESET`` reads 1 at
most 3 ``core_clk`` cycles plus 3 ``ahb_hclk`` cycles after ``core_rst_n``
falls, and stays 1 while the core domain is in reset and until both sides of
the queue have been cleared after it. A write of ``CMD_HI`` held by a full
queue when ``CORE_RESET`` rises completes with ERROR and pushes nothing.

A write of ``CMD_LO`` followed by a write of ``CMD_HI`` in the next data
phase pushes the new ``CMD_LO`` value. A read of ``DONE_COUNT`` in the same
cycle as a completion returns either the old or the new count; the order is
free. A write of 1 to ``IRQ_STATUS[0]`` in the same cycle as a completion
leaves the bit set. A NOTIFY that has not been counted when ``ahb_hresetn``
falls is never counted, so after the reset ``DONE_COUNT`` counts only
NOTIFY commands pushed after it. The queue stays closed until the core side
has dropped its commands and withdrawn such a NOTIFY, and a push in that
time is given wait states.

4.3 Window flags
----------------

``WINDOW_FLAGS`` reports the flags of the reduction results that the tiles
write to staging (section 6.6). A bit reads 1 when at least one result
entry in the span given below had that ``result_flags`` bit set.

.. list-table:: ``WINDOW_FLAGS``
   :header-rows: 1

   * - Bit
     - Name
     - Set by a total that
   * - 0
     - ``BELOW``
     - lost nonzero product bits below the window
   * - 1
     - ``ABOVE``
     - had a product at or above the window's top
   * - 2
     - ``SPECIAL``
     - had a NaN or infinite operand
   * - 3
     - ``OVERFLOW``
     - rounded to a magnitude of 2^128 or more

The flags are collected in the core domain from every result entry written
to staging. RESULTS and ``core_rst_n`` clear that collection. When a
NOTIFY completes, the collection as it stood when the NOTIFY started is
passed to the AHB domain with the completion, and ``WINDOW_FLAGS`` takes it
in the same cycle in which ``DONE_COUNT`` counts that NOTIFY. The register
changes at no other time, except that ``ahb_hresetn`` clears it.
``WINDOW_FLAGS`` therefore reads the flags of every result written to
staging after the last RESULTS and before the most recently counted NOTIFY
started, and a later RESULTS does not change it until the next NOTIFY is
counted.

4.4 Watchdog (release 1.1)
--------------------------

The watchdog measures how long the dispatcher has held the command that it
is executing, and reports a command that has waited longer than ``LIMIT``
cycles of ``core_clk``. It lets the host see in hardware the stalls of
section 6.3, which otherwise never end until ``core_rst_n``.

A command begins in the first cycle in which it is at the head of the queue
and the dispatcher can read it, and ends in the cycle in which the
dispatcher retires it and takes the next, or drops it after ``ahb_hresetn``
(section 2). The wait of a command is the number of cycles from the cycle
in which it begins to the cycle in which it ends, so a command that ends in
its first cycle waits 0 cycles. A command pushed to an empty queue while the
dispatcher holds no command begins at most 4 ``core_clk`` cycles after the
``ahb_hclk`` edge at which its push takes effect. Begin and end are the
dispatcher's own events. A test that sees only the ports, and sets ``LIMIT``
within 8 cycles of a wait, must accept either outcome.

Every command counts. A command waits for the resources of section 5.1,
and a BARRIER for the token, the units and every earlier STORE. LOAD and
STORE hold the queue only until their unit starts, so the time that a
transfer takes is charged to the next command that needs the same unit: a
LOAD, RUN or BARRIER after a LOAD, and a STORE, NOTIFY or BARRIER after a
STORE. A BARRIER also waits for the firings of every armed tile, up to
65,535 of them, at one every 2 x ``E`` cycles in elementwise mode with a
small ``K`` (section 6.9). The host must therefore set ``LIMIT`` above the
longest legal wait of its command stream: the rest of the longest LOAD or
STORE at the lowest rate that the network allows, or the longest run that
a BARRIER follows, whichever is longer. The 20-bit ``LIMIT`` covers waits up
to 1,048,575 cycles. It counts ``core_clk`` cycles, so the time that it
stands for follows the core clock of the part's speed grade (1,048,575
cycles are 874 us at 1.2 GHz and 786 us at 1.333 GHz), and software must
set it from the core clock of the part. A stream with longer legal waits
must keep the watchdog off, or split its transfers and runs.

A command that has waited ``LIMIT`` cycles and has not ended in that cycle
is reported as a stall at the next rising edge of ``core_clk``. It is
reported once. Every limit that reaches the core arms the held command
again, so it is reported at once if its wait has reached the new limit, and
otherwise when its wait reaches it. A limit reaches the core after every
write of ``WATCHDOG``, even of the same value, after ``STATUS.CORE_RESET``
falls and after ``ahb_hresetn``. ``LIMIT`` = 0 never reports. A report sets
``IRQ_STATUS[1]``, which ``STATUS.STALL`` copies, whatever ``IRQ_ENABLE``
holds. The bit stays 1 until the host writes 1 to ``IRQ_STATUS[1]``, so it
survives ``core_rst_n``, which is the recovery from a stall, and any number
of reads. Reports made while an earlier one is still on its way to the AHB
domain are delivered with it, and set the bit once. The watchdog does not
end, retire or change a command.

The wait is counted in the core domain from the command's beginning,
whatever ``LIMIT`` is, and compared in each cycle with the limit that the
core holds. A write of ``WATCHDOG`` changes the register at once, and its
value reaches the core later, as the following table gives. A value may be
replaced by a later write before it is sent. Only the last value written
is sure to reach the core, and whether a replaced value arrives, and
reports a command, is free.

.. list-table:: Watchdog crossings
   :header-rows: 1

   * - Crossing
     - Latency
   * - ``LIMIT`` to the core after a write of ``WATCHDOG`` while
       ``STATUS.CORE_RESET`` is 0
     - at most 1 ``ahb_hclk`` cycle plus 4 ``core_clk`` cycles when no
       earlier value is on its way, else at most 16 ``ahb_hclk`` cycles
   * - ``LIMIT`` to the core after ``STATUS.CORE_RESET`` falls
     - at most 1 ``ahb_hclk`` cycle plus 4 ``core_clk`` cycles
   * - a stall report to ``IRQ_STATUS[1]``
     - at most 4 ``ahb_hclk`` cycles after the ``core_clk`` edge that
       reports it, when no earlier report is on its way, else at most
       16 ``ahb_hclk`` cycles
   * - ``IRQ_STATUS[1]`` to ``irq``
     - 1 ``ahb_hclk`` cycle

Where requests meet, the outcome is as follows. A read of ``STATUS`` or
``IRQ_STATUS`` returns the bit as it stood before the cycle of the
transfer. A write of 1 to ``IRQ_STATUS[1]`` clears the bit only if no
report has arrived since the write's address phase, so a report that the
host cannot have read is never cleared. A report and a completion set bits
1 and 0 alike, and each is cleared on its own. A write of ``WATCHDOG`` never
withdraws a report that the core has already made, and a report made
against the old limit before the new one arrives stands.

The effects of each reset alone are given in the following table.

.. list-table:: Watchdog and resets
   :header-rows: 1

   * - Event
     - Core domain
     - AHB domain
   * - ``core_rst_n`` low
     - The wait count, the core's copy of the limit (then 0) and a report
       not yet passed on are cleared. The command being executed is
       abandoned (section 2). After ``STATUS.CORE_RESET`` falls, the core
       gets ``LIMIT`` again.
     - ``WATCHDOG``, ``IRQ_ENABLE`` and ``IRQ_STATUS`` keep their values. A
       report made at least 16 ``ahb_hclk`` cycles before ``core_rst_n``
       falls, or 4 with no earlier report on its way, has reached them. A
       later one may be lost.
   * - ``ahb_hresetn`` low
     - A command that the reset drops or withdraws ends, and the count
       restarts with the next. A command being executed that stays held
       (section 2) keeps its count. The core keeps its copy of the old
       limit until a limit of 0 arrives, at most 8 ``ahb_hclk`` cycles
       after ``ahb_hresetn`` is released.
     - ``WATCHDOG``, ``IRQ_ENABLE`` and ``IRQ_STATUS`` return to 0. A stall
       that the core reported against the old limit can still set
       ``IRQ_STATUS[1]`` up to 24 ``ahb_hclk`` cycles after the release, so
       ``STATUS`` may then read 0xC or 0xD, and ``irq`` stays 0 until the
       host sets ``IRQ_ENABLE[1]``.

The watchdog adds no port and changes no tile. Release 1.0's registers and
commands behave as before. With ``LIMIT`` = 0 the cluster behaves as
release 1.0 except for accesses to the new bits and to offset 0x1C.

5. Commands
===========

5.1 Format
----------

A command is 64 bits with the opcode in bits 63:60. The dispatcher executes
commands one at a time in order. Each command waits for the resources named
in the table below and then starts; some also hold the queue until they
finish.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Starts when
     - Holds the queue until
   * - 0x0
     - NOP
     - 
     - at once
     - 
   * - 0x1
     - CONFIG
     - ``FIRST`` 59:57, ``LAST`` 56:54, ``REG`` 51:48, ``DATA`` 31:0
     - at once
     - every word is sent (none if ``FIRST`` > ``LAST``)
   * - 0x2
     - PATTERN
     - ``AGU`` 57:56, ``STRIDE_J`` 43:32, ``STRIDE_I`` 27:16,
       ``COUNT_J`` 15:8, ``COUNT_I`` 7:0
     - that generator is idle
     - 
   * - 0x3
     - LOAD
     - ``BASE`` 10:0
     - the fill is idle
     - 
   * - 0x4
     - RUN
     - ``BASE_A`` 7:0, ``BASE_B`` 15:8, ``A_ON`` 16, ``B_ON`` 17
     - the fill and both operand generators are idle
     - 
   * - 0x5
     - STORE
     - ``BASE`` 9:0
     - the drain is idle
     - 
   * - 0x6
     - BARRIER
     - ``TAG`` 3:0
     - at once
     - the barrier completes
   * - 0x7
     - NOTIFY
     - 
     - the drain is idle
     - the AHB domain has counted it
   * - 0x8
     - RESULTS
     - 
     - the write-back is idle
     - 

Other opcodes are executed as NOP. Bits not named are ignored.

5.2 Address patterns
--------------------

The four address generators are numbered 0 (fill), 1 (operand A), 2 (operand
B) and 3 (drain). PATTERN sets the pattern of generator ``AGU``, which a
later LOAD, RUN or STORE uses. Generator ``g`` then produces
``(COUNT_I + 1) x (COUNT_J + 1)`` addresses

``addr = base + i * STRIDE_I + j * STRIDE_J``

for ``j`` from 0 to ``COUNT_J`` (outer) and ``i`` from 0 to ``COUNT_I``
(inner). Strides are 12-bit two's complement. The sum wraps modulo 2^11 for
the fill, 2^8 for the operand generators and 2^10 for the drain. After
reset every count is 0 and every stride 0.

5.3 LOAD
--------

The fill writes one beat of ``net_rd_data`` per address. A fill address is
``{PAIR[10:8], ROW[7:0]}``: bits 63:0 of the beat go to bank ``2 x PAIR`` and
bits 127:64 to bank ``2 x PAIR + 1``, both at ``ROW``. The load ends after the
last address or with a beat that has ``net_rd_last`` = 1, whichever comes
first. A fill write to a bank that an operand stream reads in the same cycle
waits; the read wins.

5.4 RUN
-------

RUN starts the operand streams whose ``_ON`` bit is set. Operand generator A
produces row addresses from ``BASE_A``. Each address is read from all eight
even banks at once, and bank ``2t`` delivers its 64-bit word to tile ``t``'s
FIFO A. Operand B does the same with the odd banks and FIFO B. A stream
issues an address only when every tile has a free entry for it, so the
tiles receive identical sequences. A word reaches the tile FIFO at most 6
cycles after its address is issued.

RUN does not start the tiles. They fire when configured with a firing count
(register ``FIRE``, section 6.2) and their operands arrive.

5.5 STORE and the write-back
----------------------------

Results of tile ``t`` are written to staging bank ``p = t / 2``. Tile ``2p``
writes rows 0 to 127 and tile ``2p + 1`` rows 128 to 255, each from its own
row pointer, which advances by one per result and wraps within its half.
RESULTS sets the pointers back to 0 and 128 and clears the window flags
collected in the core domain (section 4.3). Within a bank the two tiles'
results are written in round-robin order; each tile's results keep their
order.

STORE reads one 128-bit row per address from staging address
``{BANK[9:8], ROW[7:0]}`` and sends it on the write stream. ``net_wr_last`` is
1 on the last beat of each STORE. A drain read and a result write on the same
bank in the same cycle: the write wins, and the read is issued in a later
cycle. With ``net_wr_ready`` held at 1 and no result writes, a STORE sends
one beat per cycle.

5.6 BARRIER and NOTIFY
----------------------

BARRIER first waits until the fill has written its last beat, both operand
generators are idle and every word that they read has been written to its
tile FIFO. It then sends a token carrying ``TAG`` into tile 0. A tile passes
the token east once it cannot fire on what it holds and has nothing in
flight (section 6.7). The barrier completes when the token returns from
tile 7, the drain has sent the last beat of every earlier STORE and the
write-back has no result pending. Only then does the next command start, so
a RUN after a STORE and a BARRIER never overwrites a staging row before the
STORE has read it.

NOTIFY waits until the drain is idle, so the beat carrying ``net_wr_last`` of
every earlier STORE has been accepted, then adds one to ``DONE_COUNT`` and
sets ``IRQ_STATUS[0]``. The next command starts after the AHB domain has
counted it.

A tile armed by ``FIRE`` whose FIFOs are empty passes the token, so ``FIRE``
can be written before or after the BARRIER that follows a LOAD. Because
no word is on its way when the token is sent, such a tile cannot fire again
before the next RUN. Firings fed by rows that an earlier RUN left in a
tile's input FIFOs are waited for by the next BARRIER, whether or not a RUN
came between them.

A LOAD followed by a RUN that reads the same banks needs no barrier, because
RUN waits for the fill. A RUN followed by a STORE of its results needs a
BARRIER between them, and so do a RUN followed by a LOAD that overwrites
rows the RUN reads, and a STORE followed by a RUN whose results go to rows
the STORE reads. Without it the order of those reads and writes is free.

6. Tile
=======

6.1 Ports
---------

The tile's ports are listed in the following table. Every input is
registered at the tile's edge and every output comes from a register.
``east_*`` ports mirror the ``west_*`` ports with the opposite direction.

.. list-table:: ``cgra_tile`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``, ``core_rst_n``, ``scan_en``
     - in
     - 1
     - S
     - clock, synchronous reset (active low), scan enable
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 4
     - W / E
     - scan chains
   * - ``west_psum_valid``, ``west_psum_data``, ``west_psum_flags``
     - in
     - 1, 80, 3
     - W
     - partial sum from the west neighbour
   * - ``west_psum_credit``
     - out
     - 1
     - W
     - one pulse per freed partial-sum buffer entry
   * - ``west_cfg_valid``, ``west_cfg_data``
     - in
     - 1, 40
     - W
     - configuration word
   * - ``west_token_valid``, ``west_token_tag``
     - in
     - 1, 4
     - W
     - barrier token
   * - ``east_psum_valid``, ``east_psum_data``, ``east_psum_flags``
     - out
     - 1, 80, 3
     - E
     - partial sum to the east neighbour
   * - ``east_psum_credit``
     - in
     - 1
     - E
     - credit from the east neighbour
   * - ``east_cfg_valid``, ``east_cfg_data``
     - out
     - 1, 40
     - E
     - configuration word passed on
   * - ``east_token_valid``, ``east_token_tag``
     - out
     - 1, 4
     - E
     - barrier token passed on
   * - ``feed_a_valid``, ``feed_a_data``, ``feed_b_valid``, ``feed_b_data``
     - in
     - 1, 64
     - S
     - FIFO A and B writes
   * - ``feed_a_credit``, ``feed_b_credit``
     - out
     - 1
     - S
     - one pulse per FIFO pop
   * - ``result_valid``, ``result_data``, ``result_flags``
     - out
     - 1, 128, 4
     - S
     - result entry to the write-back, with the window flags of its totals
   * - ``result_credit``
     - in
     - 1
     - S
     - one pulse per result accepted by the write-back

Every handshake is credit based. A sender starts with the credits in the
following table after reset, spends one per valid and gets one back per
credit pulse. A sender never sends without a credit.

.. list-table:: Credits
   :header-rows: 1

   * - Stream
     - Sender
     - Credits after reset
   * - ``feed_a``, ``feed_b``
     - cluster feeder
     - 16 (FIFO depth)
   * - ``psum``
     - west tile
     - 4 (receive buffer depth)
   * - ``result``
     - tile
     - 4 (write-back entries per tile)

``cfg`` and ``token`` have no credit: a tile takes one word and one token in
every cycle. A second token must not arrive while a tile holds one; the
dispatcher keeps one barrier outstanding.

6.2 Configuration
-----------------

A configuration word is ``{HOP[39:36], REG[35:32], DATA[31:0]}``. A tile that
receives a word with ``HOP`` = 0 writes ``DATA`` to its register ``REG``; any
other word leaves on ``east_cfg`` two cycles after it arrived (the input and
the output register), in order, with ``HOP`` decreased by one. The dispatcher sends ``HOP`` = ``t`` to address tile ``t``.

.. list-table:: Tile registers (reset value 0)
   :header-rows: 1

   * - REG
     - Name
     - Fields
   * - 0
     - ``MODE``
     - bit 0 ``REDUCE``, bit 1 ``CHAIN_FIRST``, bit 2 ``CHAIN_LAST``,
       bit 3 ``USE_A``, bit 4 ``USE_B``
   * - 1 to 6
     - ``FU_SEL0`` to ``FU_SEL5``
     - bits 2:0 ``A_LANE``, bits 5:3 ``B_LANE``, bits 7:6 ``C_SEL``;
       only the first ``FU_COUNT`` are used
   * - 7
     - ``BIAS``
     - FP32 addend for ``C_SEL`` = 3
   * - 8
     - ``REUSE``
     - bits 7:0 ``A_REUSE``, bits 15:8 ``B_REUSE``
   * - 9
     - ``REDUCTION``
     - bits 7:0 ``SEG_LEN`` (segment length minus one), bits 25:16 ``WINDOW``
   * - 10
     - ``OUT_EVERY``
     - bits 7:0 ``K`` (write interval minus one)
   * - 11
     - ``FIRE``
     - bits 15:0 start a run of that many firings
   * - 12 to 15
     - 
     - reserved; writes are ignored

Bits outside the named fields are ignored. While ``REDUCE`` is 0,
``CHAIN_LAST`` has no effect and ``CHAIN_FIRST`` acts only on the west port.
A ``CHAIN_FIRST`` tile discards every partial sum that arrives there and
returns no credit for it.

A write of ``FIRE`` starts a run only when the remaining count is 0 and the
tile's pipeline, its own segment sums and the rounding and packing of its
chain totals are empty; at any other time it is ignored. Partial sums
already received on the west port do not hold it off: they are kept, and
pair with the run's segments in order (section 6.6).
A write of 0 starts nothing. Other registers must be written only while the
tile has no run in progress, that is while the remaining count is 0 and the
pipeline is empty. A write during a run is not supported.

The formats depend on ``FU_COUNT``, the number of functional units in a
tile, which the design accepts from 2 to 6. The dependent figures are given
in the following table. Units form neighbour pairs 0-1, 2-3 and 4-5, and at
an odd count the last unit has no neighbour.

.. list-table:: Figures that depend on ``FU_COUNT``
   :header-rows: 1

   * - ``FU_COUNT``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Output entries per elementwise write ``E``
     - 1
     - 1
     - 1
     - 2
     - 2
   * - Output FIFO entries, 8 x ``E``
     - 8
     - 8
     - 8
     - 16
     - 16
   * - Largest summand count of a chain sum, 8 x ``FU_COUNT`` x 256
     - 4,096
     - 6,144
     - 8,192
     - 10,240
     - 12,288
   * - Guard bits ``G``
     - 12
     - 13
     - 13
     - 14
     - 14
   * - Product limit of the window, 2^(79 - ``G``)
     - 2^67
     - 2^66
     - 2^66
     - 2^65
     - 2^65
   * - Multiply-adds per cycle at full rate, 8 x ``FU_COUNT``
     - 16
     - 24
     - 32
     - 40
     - 48

The design is built with ``FU_COUNT`` = 5.

6.3 Firing
----------

The tile fires at most once per cycle. A firing happens when the remaining
count is nonzero, FIFO A holds an entry or ``USE_A`` is 0, FIFO B holds an
entry or ``USE_B`` is 0, the output FIFO has room for every entry already
promised plus this firing's, and, in reduction mode, the reduction unit has
room for the segment that the firing belongs to. Each firing decrements the
remaining count.

A run is the sequence of firings started by one ``FIRE`` write. Firings are
numbered ``n`` = 0, 1, 2, ... within a run. At the start of a run the reuse,
segment and output counters restart.

The tile does not check its configuration against the streams. A stream that
RUN sends to a tile whose ``USE_`` bit is 0, tiles of one stream with
different reuse or firing counts, a reduction tile 7 without ``CHAIN_LAST``,
a chain whose first tile lacks ``CHAIN_FIRST``, a BARRIER while a tile has
fired part of its run and has no operands for the rest, and a RUN that sends
a tile more rows than the firings armed before the next BARRIER and its 16
FIFO entries can take stall the cluster. The barrier then never completes,
and ``core_rst_n`` is the recovery. The first two stall only when the rows
left in a tile's FIFO exceed its free entries, at once or at a later RUN.
Otherwise the leftover rows feed the tile's next run, whose results are then
wrong. From release 1.1 the watchdog reports the command that waits on the
blocked unit, which a BARRIER always does (section 4.4).

Lanes: FIFO A's head entry gives lanes 0 to 3 (lane ``i`` is bits
``16i+15:16i``), FIFO B's head lanes 4 to 7. A FIFO whose ``USE_`` bit is 0
reads as zeros and is never popped. With ``A_REUSE`` = ``r``, FIFO A is popped
by firings ``n`` for which ``n mod (r + 1) = r`` and by the last firing of a
run; likewise FIFO B. Each pop returns one ``feed_a_credit`` or
``feed_b_credit`` pulse.

After the last firing the tile keeps its pipeline moving without popping
until it is empty. A firing never needs a full flag of its own cycle: the
output credit counts free output FIFO entries minus results in flight.

6.4 Elementwise mode (``REDUCE`` = 0)
-------------------------------------

In firing ``n`` functional unit ``u`` computes

``r[u][n] = fma(a, b, c)``

with ``a`` = lane ``A_LANE``, ``b`` = lane ``B_LANE`` of ``FU_SEL<u>`` and
``c`` chosen by ``C_SEL``:

.. list-table:: Addend select
   :header-rows: 1

   * - ``C_SEL``
     - ``c``
   * - 0
     - +0.0
   * - 1
     - ``r[u][n - 6]``, or +0.0 when ``n`` < 6
   * - 2
     - ``r[u xor 1][n - 6]``, or +0.0 when ``n`` < 6
   * - 3
     - ``BIAS``

A unit ``u`` without a neighbour (``u xor 1`` >= ``FU_COUNT``) reads
+0.0 for ``C_SEL`` = 2.

Firing ``n`` writes its results when ``n mod (K + 1) = K`` or when it is the
last firing of its run. The results fill ``E`` output entries (table in
section 6.2), written in order. Entry ``e`` holds ``r[4e + j][n]`` in lane
``j`` (bits ``32j+31:32j``), and lanes without a unit are 0. With
``FU_COUNT`` = 4 the single entry is ``{r[3][n], r[2][n], r[1][n],
r[0][n]}``. The entries of one firing are written to the output FIFO in the
same cycle, at most 9 cycles after the firing, counted while the tile fires
every cycle, and leave on the result port in consecutive entries.

6.5 Fused multiply-add
----------------------

``fma(a, b, c)`` takes BF16 ``a`` and ``b`` and FP32 ``c`` and returns FP32:

1. A subnormal input is read as a zero of the same sign.
2. If any input is NaN, or an infinity is multiplied by zero, or the product
   is an infinity and ``c`` the opposite infinity, the result is the
   canonical NaN 0x7FC00000.
3. If the product or ``c`` is infinite, the result is that infinity.
4. Otherwise the exact value ``a x b + c`` is rounded once to 24 significant
   bits, to nearest with ties to even, with an unbounded exponent.
5. A rounded magnitude of 2^128 or more gives an infinity of the exact
   value's sign. A rounded magnitude below 2^-126 gives a zero of the exact
   value's sign.
6. An exact zero is +0.0, unless the product and ``c`` are both -0.0, which
   gives -0.0.

6.6 Reduction mode (``REDUCE`` = 1)
-----------------------------------

Each firing forms the exact products ``p[u] = a x b`` of every functional unit
and adds them into a fixed-point window. ``c`` is not used.

Window: an 80-bit two's-complement integer ``T`` whose bit 0 weighs
``2^(WINDOW - 268)``. A BF16 normal value is ``(-1)^s x M x 2^(E - 134)``
with ``M = 128 + mantissa``, so a product of normals is
``(-1)^s x P x 2^(Ea + Eb - 268)`` with ``P = Ma x Mb`` (15 or 16 bits). It
enters the window shifted by ``k = Ea + Eb - WINDOW``:

.. list-table:: Product placement
   :header-rows: 1

   * - Case
     - Value added to the window
     - Flag
   * - an operand is NaN or infinite
     - 0
     - ``SPECIAL`` (bit 2)
   * - an operand is zero or subnormal
     - 0
     - none
   * - ``P x 2^k`` >= 2^(79 - ``G``)
     - 0
     - ``ABOVE`` (bit 1)
   * - ``k`` >= 0, otherwise
     - ``(-1)^s x P x 2^k``
     - none
   * - ``k`` < 0
     - ``(-1)^s x floor(P / 2^-k)``
     - ``BELOW`` (bit 0) if ``P mod 2^-k`` is not 0

The top ``G`` bits are guard bits: at most 2^``G`` products fall in one
chain sum (8 tiles, ``FU_COUNT`` units, 256 firings), each below
2^(79 - ``G``), so ``T`` cannot wrap.

Segments: firings are grouped into segments of ``SEG_LEN + 1`` firings,
counted from the start of the run; the last firing of a run also ends a
segment. The tile's local sum of a segment is the window sum of all its
products. Segment sums are matched with west partial sums in order: the
``i``-th segment of this tile since reset pairs with the ``i``-th partial sum
received on the west port. A ``CHAIN_FIRST`` tile uses 0 with no flags
instead. The total is the 80-bit sum of the two, and its flags are the OR of
the local flags and the west flags.

A tile that is not ``CHAIN_LAST`` sends each total east, in segment order.
A ``CHAIN_LAST`` tile rounds each total to FP32 and packs four into an output
entry, segment ``4m + j`` in lane ``j``. The last segment of a run writes a
partial entry whose unused lanes are 0.

Rounding at the chain end: if ``SPECIAL`` is set the result is 0x7FC00000.
If ``ABOVE`` is set and ``SPECIAL`` is not, it is 0x7FC00001, a NaN whose payload tells a window
overflow from a NaN input. Otherwise ``T x 2^(WINDOW - 268)`` is rounded as in rules 4 and 5
of section 6.5, and ``T`` = 0 gives +0.0. ``BELOW`` does not change the
result. A rounded magnitude of 2^128 or more sets ``OVERFLOW`` (bit 3) on
that total. An infinite operand gives NaN here, unlike the multiply-add,
because the window has no infinity.

The flags of every total leave on ``east_psum_flags``. At the chain end an
output entry carries on ``result_flags`` the OR of the four flags
(``BELOW``, ``ABOVE``, ``SPECIAL``, ``OVERFLOW`` in bits 0 to 3) of the
totals packed in it. ``result_flags`` is 0 in elementwise mode and on an
entry's unused lanes.

A tile keeps up to four finished segment sums waiting for their west partial
sums, and its receive buffer holds four. A firing that would end a fifth
waiting segment is held. With every tile firing every cycle the chain keeps
full rate when ``SEG_LEN`` >= 7 (segments of 8 firings or more).

6.7 Barrier tokens
------------------

A token that arrives on the west port is held until the tile is quiet and
then sent east with its tag, one cycle long. The tile is quiet when it
cannot fire on what it holds, its pipeline, reduction buffers and output
FIFO are empty, ``result_valid`` and ``east_psum_valid`` are low, and every
result and partial-sum credit has returned, and no configuration word is
held or being written. A token never leaves a tile before every
configuration word that reached the tile ahead of it has taken effect. A
tile cannot fire on what it
holds when the remaining count is 0, or FIFO A is empty and ``USE_A`` is 1,
or FIFO B is empty and ``USE_B`` is 1. An armed tile that has not fired
since its ``FIRE`` write and whose used FIFOs are empty is therefore quiet,
and a tile with entries left in its FIFOs and firings to go is not. A tile
that has fired part of its run keeps those results in its pipeline until
the run's last firing, so it is not quiet.

6.8 Clock gating
----------------

The tile's clock is gated at its entry. The gate closes when the tile is
quiet, its input FIFOs are empty, no token is held, no configuration word is
pending and every output valid and credit register is low. A valid or a
credit pulse on any input port opens it again. Gating changes no result and
no credit count.

6.9 Throughput
--------------

In reduction mode every tile fires every cycle when its FIFOs are fed and
``SEG_LEN`` >= 7, which is 8 x ``FU_COUNT`` multiply-adds per cycle (40 with
``FU_COUNT`` = 5). In elementwise mode each staging bank takes one result
per cycle for two tiles, so a tile writes at most one entry every two
cycles, and a firing rate of one per cycle needs ``K`` >= 2 x ``E`` - 1
(``K`` >= 3 with ``FU_COUNT`` = 5). With a smaller ``K`` the output credit
holds the tile to one writing firing every 2 x ``E`` cycles. A run with a
large ``K``, such as an accumulation with ``C_SEL`` = 1, keeps every unit
busy in every cycle. Each
tile's half of a staging bank holds 128 entries and wraps silently.
