==================================
Guadalope-CGRA cluster: plan
==================================

1. Design
=========

Guadalope-CGRA is a stream-dataflow compute cluster for a BF16 inference
accelerator, hardened in ASAP7 for a 1.2 GHz core clock. The accelerator
carries 16 clusters. Each cluster arrays eight instances of one hard tile in
a row, fed by a scratchpad of 16 single-port 256 x 64 banks and drained
through four single-port 256 x 128 staging banks. A dispatcher executes
commands that a host writes over AHB-Lite. The ports, registers, commands and
arithmetic are specified in the interface document. This plan gives the
structure, floorplan, clocking, power and test of both levels, and derives
their main sizes and margins.

Two levels are signed off. Their names are used for modules, sign-off
configurations, limits and build folders.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Sign-off configuration
   * - tile
     - ``cgra_tile``
     - 8, hard macro
     - 36,000
     - ``signoff/tile.toml``
   * - cluster
     - ``cgra_cluster``
     - top
     - 32,000, plus 8 tiles and 20 SRAMs
     - ``signoff/cluster.toml``

The sizing parameter ``FU_COUNT`` (functional units per tile) is set in
``cgra_pkg`` so that the top instantiates the tile with no override. It is
chosen within the accepted range of 2 to 6 as the value that brings the
placed total of eight tiles and the top nearest 320,000 cells, from cell
counts of the tile synthesized at 4, 5 and 6. ``FU_COUNT`` is 5, and the
units stand in a 2 x 3 grid. The counts are given in section 9.

2. Clocks, resets and modes
===========================

The two clocks are asynchronous to each other.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.833 ns at 1.2 GHz, 0.75 ns at 1.333 GHz (section 10)
     - tiles, scratchpad, staging, address generators, dispatcher, network ports
   * - ``ahb_hclk``
     - 2.5 ns
     - AHB-Lite slave, command queue write side, registers

Two modes are timed. ``func`` uses both clocks at their periods. ``shift``
runs both at 10 ns with ``scan_en`` held at 1 by case analysis. Setup
uncertainty is 25 ps and hold uncertainty 8 ps in both, with 5% OCV derates.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

``core_rst_n`` enters a two-flop synchronizer with asynchronous assertion and
synchronous release, then a registered distribution tree of two stages to the
tiles and the top's units. A pulse of 16 cycles covers the synchronizer, the
tree and the tile's own reset register. ``ahb_hresetn`` is released on an
``ahb_hclk`` edge, so the slave's bus-facing registers take it directly and
are live in the first cycle after release. Every other flip-flop has a
synchronous reset or none, because ASAP7 scan flops have no asynchronous
reset.

Only these structures cross between the clocks: the command queue (Gray
pointers through two-flop synchronizers, data qualified by them), the
completion handshake, which also carries the four window flag bits as data
qualified by it, and the reset handshakes and status bits. From release 1.1
the watchdog adds two handshakes of its own: the 20-bit limit, sent to the
core as data qualified by a request, and the stall report back to the AHB
domain. They are listed in the sign-off configurations of the cluster.

3. Tile
=======

3.1 Structure
-------------

Every tile port is registered on the tile side, so a tile-crossing path is
one flop, the port, the wiring and one flop. The tile holds two 64-bit input
FIFOs of 16 entries, the operand switch, ``FU_COUNT`` functional units, the
reduction unit, the firing controller, a 128-bit output FIFO and the
configuration register file. With five or six units an elementwise write fills two
output entries, which the FIFO takes in one cycle. Because the unit stages
advance only when the tile fires, the results of every firing in flight
(seven stages and the firing itself) must have room in the FIFO, or a run
with ``K`` = 0 would stop for good with its results inside the pipeline. The
FIFO therefore holds 8 entries per output entry of a write, 16 at five
units.

``fire`` is computed from registered bits only (FIFO empty flags, output
credit, reduction space, remaining count) and drives clock-gate enables of
the pipeline stages. It never drives flop enable muxes, because its fan-out
is several thousand flops.

3.2 Functional unit pipeline
----------------------------

The unit's stages are given in the following table. Step ``n`` is the firing
that pops the operands.

.. list-table:: Functional unit stages
   :header-rows: 1

   * - Step
     - Stage
   * - n
     - operand registers (from the switch)
   * - n + 1
     - 8 x 8 significand product, exponent sum, addend select
   * - n + 2 to n + 5
     - alignment, addition, normalization, rounding
   * - n + 6
     - result register (feeds ``C_SEL`` 1 and 2 of firing n + 6)
   * - n + 7
     - output FIFO entry written

Pop to write is therefore 7 cycles at full rate, inside the 9 that the
compiler's schedule fixes.

3.3 Reduction chain
-------------------

Partial sums travel once per segment. A tile keeps up to four finished
segment sums waiting for their west partial sums, and the west port has a
four-entry receive buffer returned by credits. One hop takes two cycles (the
east output register and the west input register), so tile ``t`` sees the
west sum of a segment about ``3t`` cycles after tile 0 finished it, counting
one cycle for the add. Tile 7 lags by about 21 cycles, which four waiting
segments of 8 firings cover (32 cycles). The window keeps 14 guard bits, the
log2 of the largest summand count (8 tiles x 5 units x 256 firings, rounded
up), so a product at or above 2^65 is flagged ``ABOVE`` instead of added.

3.4 Clock gating
----------------

A tile-level clock gate sits at the tile's clock entry and stops the tile
when it is idle. The port input registers and the FIFO write side stay on the
free-running branch, so a tile wakes on its own inputs. FIFO storage is
written through per-entry clock gates. While the registered reset is
asserted every gate enable is forced on, so a reset reaches gated flops.

3.5 Floorplan
-------------

The tile is 1:4 (width to height) at 68% utilization on M1 to M6, with supply
pins on M6. West and east pins use M4 and M6 at matching offsets, so a
neighbour's pins face them across the channel. South pins use M5, in groups
from west to east: FIFO A's feed, FIFO B's feed, clock, reset and scan
enable, then the result port (``result_valid``, ``result_data``,
``result_flags`` and ``result_credit``).

Data enter and leave at the south, so the tile is laid out in bands from
south to north. The regions are given in the following table, with the
heights of run 020.

.. list-table:: Tile regions, south to north
   :header-rows: 1

   * - Region
     - Height (um)
     - Holds
     - Reason
   * - FIFO band
     - 0.5 to 65.1
     - input FIFOs A and B, output FIFO
     - beside the feed and result pins they serve
   * - unit grid, rows 0 to 2
     - 65.1 to 148.2
     - units 0 to 4, two columns of 18.6 um with a 6.0 um channel
     - operands come from the FIFOs below, sums go to the reduction unit
       above
   * - channel and sixth slot
     - 65.1 to 148.2
     - firing controller, operand switch, configuration
     - ``fire`` reaches every unit's clock gates from the grid's centre
   * - reduction band
     - 148.2 to 176.0
     - reduction chain and accumulator, chain pins
     - the partial sums pass west to east at the height of the chain pins

Each unit's cells are fenced in its box for the first placement only; the
timing-driven placement then keeps the order and spreads the units among
the other cells. Fenced to the end, the units were dense in pins where the
FIFOs are not, and overflowed M3 on 3,360 gcell edges. Five units leave the
east box of the top row empty, which the channel's logic shares. The boxes
share the core height in proportion to their parts' synthesized areas.

With the plan's 36,000 cells at 0.13 um2 a cell, the core needs
36,000 x 0.13 / 0.68 = 6,880 um2, so 42 x 168 um (7,056 um2). The flow
derives the outline from the synthesized area with scan flops (5,158 um2 at
``FU_COUNT`` = 5): the core is 43.25 x 175.50 um at 67.9% and the die
44.12 x 176.58 um (1:4.002).

4. Cluster
==========

4.1 Structure
-------------

The top holds the AHB-Lite slave and command queue, the dispatcher, four
address generators, the 16 scratchpad banks with their feeders, the
write-back with four staging banks, the drain and the network ports. Bank
``2t`` feeds tile ``t``'s FIFO A and bank ``2t + 1`` its FIFO B. The operand
addresses are broadcast to the even and odd banks.

The feeder path takes 6 cycles: address generator register, distribution
register per tile pair, bank address register, SRAM read (218 ps typical),
read register, tile port register, FIFO entry. The credit round trip is
about 11 cycles, so 16 entries sustain one pop per cycle.

4.2 Floorplan
-------------

The cluster is 7:4 at 62% utilization (cells, macros and tiles over the
core) on M1 to M7. Tiles 0 to 7 sit west to east in one row along the north
edge with channels of at most 10 um. Because the tiles block M1 to M6 and M7
is vertical, every horizontal top-level net runs in the south band. That band
holds four slices, one under each tile pair: four scratchpad banks in two
stacks of two, one staging bank, the feeders and the write-back. SRAM pins
are on the macros' west edge (M4), so macros are mirrored in pairs to face a
shared logic channel.

The regions of the die are given in the following table, with the figures
of run 020.

.. list-table:: Cluster regions
   :header-rows: 1

   * - Region
     - Extent (um)
     - Holds
     - Reason
   * - north channel
     - y 275.5 to 282.4, the die's width
     - buffers of the token from tile 7 back to the dispatcher
     - the chain pins stand near the tiles' north edge, 420 um apart at the
       row's ends
   * - tile row
     - x 37.6 to 460.4, y 98.9 to 275.5
     - tiles 0 to 7, 9.98 um channels with no cells
     - chain pins face across the channels
   * - south band
     - y 2.2 to 98.9, under the row
     - four SRAM slices, feeders, write-back, drain, network read, address
       generators, reset tree
     - each slice lies under the tile pair that it feeds; a 2 um strip along
       each bank's pin edge is kept free of cells for the pins' wires
   * - west band
     - x 2.2 to 35.6, full height
     - AHB-Lite slave, command queue, completion handshake, dispatcher
       (770 um2 of cells)
     - beside the bus pins and tile 0's chain inputs, which the dispatcher
       drives
   * - east band
     - x 460.4 to 495.9, full height
     - supply mesh, fill and 145 um2 of write-back buffers
     - no logic belongs at the row's east end
   * - network pins
     - south edge, in the write-back channel nearest the centre
     - read and write streams, clock, reset, scan enable
     - pins under a bank routed out over it and overflowed M6

The bands exist because the die is set by its utilization and aspect: the
row of eight tiles with its channels is 423 um long and the die 498 um
wide. The bus logic is fenced into the west band for the first placement
only. Nothing in the design needs the east end of the row, since tile 7's
chain outputs carry only the barrier token back to the dispatcher, so the
east band holds no logic. Routed through the south band, that token took
670 um and missed setup by 73 ps; the north channel carries it across the
top of the row. The scan enable reaches every tile's pin, and
from the south centre the farthest tile is half a row away.

The area budget is given in the following table, with the tile's outline
of run 020.

.. list-table:: Cluster area budget
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 8 tiles of 44.12 x 176.58 um
     - 62,323
   * - 16 x ``fakeram_256x64`` (16.72 x 42 um)
     - 11,236
   * - 4 x ``fakeram_256x128`` (16.72 x 84 um)
     - 5,618
   * - top cells as synthesized, with scan flops
     - 6,625
   * - total
     - 85,802

At 62% the core is 138,390 um2. The flow derives the outline from the
tile's real outline: the die is 498.04 x 284.58 um (7:4.000), the tile row
176.6 um tall, the north channel 7.0 um and the south band 96.7 um, with
channels of 9.98 um between tiles.

5. Timing budgets
=================

5.1 Ports
---------

Port budgets count from the mean clock arrival at the port registers, as the
chip's tree is balanced to the leaves. The port registers at the south and
west edges are kept within 30 ps of their clock's mean arrival. The network
streams have 420 ps of input and output delay, the AHB-Lite ports and
``irq`` 1.0 ns.

5.2 Tile crossings
------------------

A chain path from one tile's east register to its neighbour's west register
has almost no data delay. Neighbouring tiles share a clock branch, so their
skew is at most 40 ps. Each west and east input of the tile is given a
minimum input delay in the tile's constraints that covers that skew and the
5% OCV on the unshared clock path, so the tile's Liberty and flat timing show
the same hold margin.

The hold delay on a chain input is built at FF, where a delay cell is about
2.7 times faster than at SS, so it costs the input about 250 ps of setup at
SS. The period is therefore split unevenly between the two ends of a
crossing, as given for release 1.1 at 1.2 GHz in the following table. The
sum outside the two tiles is 152 ps, which covers the neighbour skew
(40 ps), the 5% OCV on the unshared clock path at SS (35 ps) and the wire
across the channel.

.. list-table:: Budget of a tile-crossing path at SS, release 1.1 at 1.2 GHz
   :header-rows: 1

   * - Part
     - Time (ps)
   * - sending tile, register to east pin (output delay 560 ps)
     - 248
   * - between the tiles
     - 152
   * - receiving tile, west pin to register (input delay 400 ps)
     - 408
   * - setup uncertainty
     - 25
   * - period
     - 833.3

With the even split of run 018 (308 ps and 348 ps), the first six-unit
layout met the inputs by 0.3 ps while the outputs had 150 ps to spare (run
019). The derivation is in the tile's constraint file. The constraints now
derive these budgets from the core period, with 210 ps in the sender and
110 ps between the tiles, as section 10 gives them for both speed grades.

5.3 SRAM hold
-------------

The fakeram views require 50 ps of hold at every corner (55 ps with the
derate on a typical-only view). The SRAM clock pins are taken from an earlier
tap of the register tree, so the clock reaches the macro before the
registers that drive it, and hold buffers are needed only where the tap
falls short.

6. Clock tree
=============

The ``core_clk`` pin stands on the south edge, in the write-back channel
nearest the die's centre. The top's tree reaches each pair of tile clock
pins through a buffer of its own, midway between them, and the tile's tree
hangs below its root clock gate at the clock pin. The SRAM clock pins take
their clock from a buffer beside the tap of the register tree above their
registers (section 5.3).

The top's own registers are balanced to the tiles' port registers, not to
the tile clock pins. A feeder register clocked at the tile pin would launch
about 270 ps before the tile's input register captures, and each of the
feed inputs would then need that much hold delay. The tile's Liberty model
carries its insertion delay, so the top's tree builder sees the tile's
clock pin as a sink about 270 ps deep. Clock wires are estimated on M5,
whose resistance is less than half the platform default.

The budgets and the figures of run 020 at SS are given in the following
table.

.. list-table:: Clock tree at SS
   :header-rows: 1

   * - Figure
     - Limit
     - Run 020
   * - insertion inside the tile
     - 380 ps
     - 269 ps (mean of the registers)
   * - skew inside the tile
     - 60 ps
     - 37 ps, alone and in flat timing
   * - top root to the tile clock pins
     -
     - 159 to 172 ps
   * - skew across the tile clock pins
     - 120 ps, 40 ps between neighbours
     - 13 ps, 13 ps between neighbours
   * - insertion from the cluster root
     - 650 ps
     - 480 ps (flat timing)

7. Power
========

Idle standard-cell power must be at most 15% of full load. The tile-level
gate, the gates on the unit stages enabled by ``fire``, and the gates on idle
feeders and address generators provide it. SLVT is used only on paths that
need it, at most 32% of cells, and LVT elsewhere.

The 2% static IR drop is shared as 0.6% in the tile and 1.4% at the cluster.
The SRAMs are counted at 4 mW for each 256 x 64 bank and 7 mW for each
256 x 128 bank, which is 92 mW for the 20 banks. The tile's grid ends on M6
with supply pins there, and the cluster's grid reaches M7 and joins the
tiles' M6 pins. Most of the tile's drop lies along the M1 and M2 rails
between M5 straps, which stand 1.8 um apart. The M5 straps also take a
quarter of M5's tracks, which is why the tile's global routing reserves
only 10% of M3 and M5 beyond them.

The drops of run 020 are given in the following table. They rest on the
SRAMs' estimated power and are estimates. The tile draws 13.1 mW at TT on
its rate run.

.. list-table:: Static IR drop, run 020
   :header-rows: 1

   * - Level
     - Share
     - Drop
   * - tile
     - 0.6%
     - 0.17%
   * - cluster
     - 1.4%
     - 0.86% (VSS), 0.45% (VDD)

8. Test
=======

Scan replaces every flop except the reset synchronizers. Each tile has four
chains from ``scan_in`` on the west edge to ``scan_out`` on the east, so the
chains run along the row, and a lockup latch ends each tile chain. Cluster
chains 0 to 3 start at ``scan_in``, pass tiles 0 to 7 and the cluster's own
core flops, and end at ``scan_out``. Chain 4 holds the ``ahb_hclk`` flops. No
chain mixes clocks.

9. Sizing
=========

The tile was synthesized at four, five and six units to set ``FU_COUNT``,
with the sources, constraints and synthesis settings of release 1.0. Each
count is the Makefile's synthesis rule of the tile, run into a build folder
of its own on a copy of ``rtl/`` in which ``cgra_pkg`` sets ``FU_COUNT``,
with the sources named on the command line:

.. code-block:: text

   make BUILD=build/sizing/fu6 SYNTH_THREADS=4 \
        tile_RTL="build/sizing/fu6/rtl/cgra_pkg.sv ... build/sizing/fu6/rtl/cgra_tile.sv" \
        build/sizing/fu6/tile/synth.v

At five units this gives the netlist of the release build byte for byte.
The placed tile is estimated with the placed-to-synthesized ratio of the
tile at five units (34,889 placed for 27,161 synthesized in run 020,
1.285), and the top's own 56,694 placed cells of run 021 are added to eight
tiles. The counts are given in the following table.

.. list-table:: Tile cell counts by ``FU_COUNT``
   :header-rows: 1

   * - ``FU_COUNT``
     - Synthesized cells
     - Registers
     - Placed tile (estimate)
     - Cluster total (estimate)
   * - 4
     - 21,041
     - 7,158
     - 27,000
     - 272,900
   * - 5
     - 27,161
     - 8,685
     - 34,889 (measured)
     - 335,806 (measured)
   * - 6
     - 29,180
     - 9,152
     - 37,500
     - 356,600

Five units bring the total nearest 320,000, 4.9% above it as placed, where
four units fall 14.7% short of it and six lie 11.4% above. The tile stays
near the statement's 36,000 cells. The ratio of run 018 at four units
(1.253) gives 267,600 and 349,200 cells and the same choice.

The cells of each part of the tile are given in the following table. They
come from a second synthesis of each count that keeps the module
boundaries for counting but optimizes across them, and gives the same
totals. The output FIFO and the tile's own logic are counted together,
because that synthesis places the FIFO's read multiplexer in either.

.. list-table:: Synthesized cells by part of the tile
   :header-rows: 1

   * - Part
     - 4 units
     - 5 units
     - 6 units
   * - functional units with their window alignment
     - 8,656
     - 10,798
     - 12,886
   * - output FIFO and the tile's own logic
     - 4,143
     - 7,994
     - 8,037
   * - reduction accumulator
     - 1,423
     - 1,561
     - 1,410
   * - reduction chain, input FIFOs, configuration and firing control
     - 6,819
     - 6,808
     - 6,847
   * - tile
     - 21,041
     - 27,161
     - 29,180

A unit with its window alignment takes about 2,150 cells at every count,
459 of them registers, and a sixth unit adds 2,019 cells to the tile. The
sixth unit is built whole. Its result reaches ``result_data`` in lane 1 of
the second output entry, and synthesis removes only the five valid bits of
the unit and the two of the alignment that nothing reads, as in every unit.
The accumulator's adder tree is built for six units at every count, with
absent units adding zero, so it changes by less than 160 cells.

The large step is the fifth unit, which adds 6,120 cells: 2,142 for the
unit and 3,851 for the output FIFO and the packing around it. From five
units on, an elementwise write fills two output entries, so the FIFO holds
16 entries instead of 8 (1,056 more flops) and takes two pushes a cycle.
Every entry then selects its word from either push, a 132-bit multiplexer
for each entry, the read multiplexer doubles, and the tile steers the
second entry to the first push when the first entry goes straight to the
port register. The earlier reading of this step, about 5,100 cells for the
fifth unit beside the FIFO, counted the FIFO's flops alone.

The earlier table took its counts at four and six units (20,912 and 29,148)
with the tile constraints of commit a03cdd7, before the output slew limit
and the present chain budgets, and its count at five with those of the
release. With the constraints of commit a03cdd7 the three counts are
20,912, 27,142 and 29,148, the same steps within 130 cells. An earlier
count at five and six units without the two-entry packing (21,674 and
22,687 cells) had dropped the elementwise adders of units 4 and 5, whose
results then reached no output.

10. Speed grade of 1.333 GHz
============================

The block has a second speed grade with a 1.333 GHz core clock (750 ps),
which carries one 128-bit beat per cycle of an LPDDR5X-10667 x16 channel, as
1.2 GHz does for LPDDR5X-9600. It is a drop-in part. Function, cycle
behaviour, the tile's outline, pins and pin order and the cluster's outline
are those of release 1.1, and every other target is unchanged. Both levels
are laid out once, at 750 ps, and the same layouts are signed off at both
grades. The constraints read the period from ``CORE_PERIOD_PS`` and derive
every port budget from it. The watchdog's ``LIMIT`` counts ``core_clk``
cycles, so software sets it from the core clock of the part (interface
specification, section 4.4).

The two grades are given in the following table.

.. list-table:: Speed grades
   :header-rows: 1

   * - Grade
     - Period
     - Network channel
     - Sign-off configurations
   * - 1.2 GHz
     - 833.3 ps
     - LPDDR5X-9600 x16
     - ``signoff/tile.toml``, ``signoff/cluster.toml``
   * - 1.333 GHz
     - 750 ps
     - LPDDR5X-10667 x16
     - ``signoff/tile_1333.toml``, ``signoff/cluster_1333.toml``

A first layout of the tile at 750 ps, from release 1.1's RTL and flow, met
setup at SS by +23.9 ps and hold at FF by +7.6 ps at its final stage, by the
flow's own timer. It is called the first layout below. The grade's layouts
add the network read port of section 10.2 and the scan order of section
10.8. Figures marked as estimates are derived from release 1.1's layouts or
the kit's Liberty files. Where a figure can only come from the grade's
layouts, this section gives its derivation and target, and the run record
of the 1.333 GHz layout gives the measured value.

10.1 Tile crossings
-------------------

A chain path keeps a fixed 110 ps between the two tiles and 210 ps inside
the sender. The receiving tile gets the rest of the period after the 25 ps
of setup uncertainty, because it also carries the hold delay of its inputs.
The 110 ps cover the neighbour skew (40 ps), the 5% OCV on 2 x 350 ps of
unshared clock path at SS (35 ps), the channel wire (20 ps) and 15 ps to
spare, and none of them depends on the period. The split at SS is given in
the following table.

.. list-table:: Budget of a tile-crossing path at SS
   :header-rows: 1

   * - Part
     - 1.2 GHz (ps)
     - 1.333 GHz (ps)
   * - sending tile, register to east pin
     - 210
     - 210
   * - between the tiles
     - 110
     - 110
   * - receiving tile, west pin to register
     - 488
     - 405
   * - setup uncertainty
     - 25
     - 25
   * - period
     - 833.3
     - 750

A south port keeps 308 ps inside the tile. Each chain ends in a lockup
latch that opens on the falling edge, so ``scan_out`` launches half a period
late. The latch gets 130 ps to its pin, the channel the same 95 ps of skew,
OCV and wire as a chain path (without its 15 ps to spare), and the
receiving tile half the period less 250 ps from ``scan_in`` to its first
flop. At 750 ps a scan path from one tile's latch to the neighbour's first
flop therefore closes as 375 + 130 + 95 + 125 + 25 = 750 ps, for the half
period, the latch, the channel, the receiving tile and the setup
uncertainty. On a tile laid out at 750 ps the latch needs about 120 ps at
SS and the receiving side about 90 ps. The tile's port delays follow in
whole ps, as given in the following table.

.. list-table:: Port delays of the tile, from the mean clock arrival
   :header-rows: 1

   * - Ports
     - Delay, max and min
     - 1.2 GHz (ps)
     - 1.333 GHz (ps)
   * - chain outputs
     - output
     - 598, -25
     - 515, -25
   * - chain inputs
     - input
     - 320, -35
     - 320, -35
   * - south ports
     - input and output
     - 500, 0
     - 417, 0
   * - ``scan_out``
     - output
     - 262, 0
     - 220, 0
   * - ``scan_in``
     - input
     - 642, 357
     - 600, 315
   * - ``scan_in`` to the first flop of a chain
     - inside the tile
     - 166
     - 125

Every budget inside the tile is the same or longer at 1.2 GHz, except that
rounding ``scan_out`` to whole ps leaves the latch 129.65 ps. Hold does not
depend on the period, so a layout that meets the 750 ps budgets, with
0.35 ps to spare on the latch, meets those of 833.3 ps.

A chain output holds its value for 25 ps after the mean clock arrival at FF,
and the receiver covers the rest of the hold window. A chain input then
needs about 74 ps of data delay at FF: its 35 ps of minimum input delay, the
port register's clock about 26 ps after the mean with OCV, 8 ps of hold
uncertainty and 5 ps of hold time. In the first layout the chain inputs
carry two to four delay cells behind their port buffer, three or four on 115
of the 131. A port buffer with three such cells takes about 93 ps at FF and
about 250 ps at SS. The worst chain input still met setup by about 100 ps of
its 405 ps, and at 1.2 GHz the same input has about 180 ps to spare.

Each tile's own checks already derate the clock path from its clock pin to
the port register, and the minimum input delay and the 110 ps count the
OCV of that path again. About 17 ps of the 74 ps of hold delay at FF and
31 ps of the 35 ps of OCV at SS are therefore counted twice, and the
budgets keep them as margin.

10.2 Network ports
------------------

The network ports keep 420 ps of input and output delay, so
750 - 420 - 25 = 305 ps remain inside the cluster, against 388 ps at
1.2 GHz. In release 1.1 the worst paths were ``net_rd_valid`` to the read
port's 128 data registers and its last register (86 endpoints under 83 ps of
slack, worst +22.1 ps, about 366 ps used) and ``net_wr_ready`` to the
drain's output register and slot count (72 endpoints, worst +20.5 ps).
Neither fits in 305 ps as laid out.

``cgra_net_read`` now loads its data and last registers on the registered
ready alone. ``net_rd_valid`` reaches only the valid register and the ready
register, 2 endpoints in place of 131. The data and last registers are a
plain stage. Whenever ``port_valid`` is 1, the beat leaves them at the next
edge, either taken by the fill through the bypass or pushed into the
two-entry skid buffer (``skid_push`` = ``port_valid`` and not (``bypass``
and ``beat_take``)). The skid buffer's count, with the beat entering the
port registers, sets the registered ready, so the buffer always has room
for a beat that the port registers pass on. A load on the registered ready
alone therefore overwrites only a beat that has already moved on, or a word
that was never a beat. Every reader takes data and last only with a valid.
The skid buffer copies them only on ``skid_push``, and the fill writes a
bank and ends a LOAD on the last flag only with ``beat_take``, which
requires ``beat_valid``. Every port keeps its cycle behaviour. The valid
path (port buffer, AND gate and the ready compare) needs about 180 ps of the
305 ps with setup and the clock term, and so do the data pins with their
hold delay (estimates).

The write side keeps ``net_wr_ready`` steering the load of the drain's
output register, because a STORE must send one beat in every cycle in which
``net_wr_ready`` is 1 (interface specification, section 3). Its worst path
in release 1.1's layout at SS, by the flow's timer, and what it needs at
750 ps are given in the following table.

.. list-table:: ``net_wr_ready`` to the drain's output register at SS
   :header-rows: 1

   * - Part
     - Release 1.1 (ps)
     - 1.333 GHz (ps, estimate)
   * - pin and port buffer
     - 25.1
     - 25.1
   * - load gate and inverter
     - 37.6
     - 37.6
   * - buffer tree of four stages to the enables of the 130 output
       register bits and about 20 slot control bits
     - 96.6
     - 96.6
   * - enable mux
     - 46.3
     - 46.3
   * - delay cells for hold at the D pin
     - 93.7
     - 0
   * - setup
     - 16.5
     - 16.5
   * - capture clock ahead of the reference register's clock (13 ps, and
       2 x 20.5 ps of 5% OCV on about 410 ps of insertion)
     - 53.7
     - 53.7
   * - total
     - 369.5
     - 275.8
   * - available
     - 388.3
     - 305.0
   * - slack
     - +18.8 (+20.5 at sign-off)
     - +29.2

The input delay counts from the clock of a reference register near the mean
arrival. Both timers take that clock late and the capture clock early, with
no common path removed, so the 5% OCV enters twice, 20.5 ps on each of the
two paths of about 410 ps. The port skew check allows each port register's
clock to stand up to 5% of the period from the mean arrival, 37.5 ps at
750 ps. At that bound the clock term grows to about 78 ps and the slack falls
to about +5 ps. The drain's output register, its load gate and the read port's
registers must therefore sit beside the network pins in the write-back
channel, clocked near the mean arrival as in release 1.1 (7.8 ps of port
skew), and hold repair must place no delay cell after the enable mux.

Hold at FF then rests on the tree. The capture clock arrives about 30 ps
after the mean at FF with OCV, so a path needs about 44 ps with the 8 ps of
uncertainty and 6 ps of hold time. In release 1.1's layout at FF, the path
of the table less its four delay cells keeps about 41 ps of hold slack from
the port and about 13 ps from the slot data. The five branches with the
least hold slack from the port keep 2 to 8 ps without their delay cells
(estimates). The tree therefore covers hold at FF without the delay cells
that repair placed at these D pins.

10.3 Feeder path
----------------

The feeder path keeps its 6 cycles from the address register to the FIFO
entry (section 4.1, and interface specification, section 5.4), and the
credit round trip its 11 or so. The first stage, from the operand
generators to the distribution register of each slice, crosses the
cluster's width, and so does each feeder's credit flag on its way back. The
south ports give the cluster 750 - 25 - 308 = 417 ps, against 500 ps at
1.2 GHz.

The worst setup slack of each stage at SS in release 1.1's layout, and its
estimate at 750 ps on the same layout (83.3 ps less), are given in the
following table.

.. list-table:: Feeder stages at SS
   :header-rows: 1

   * - Edge
     - Stage
     - Release 1.1 (ps)
     - 1.333 GHz (ps, estimate)
   * - 1
     - operand generator to distribution register, across the width
     - +174
     - +91
   * - 2
     - distribution register to bank address register
     - +390
     - +307
   * - 3
     - bank address register to the SRAM's pins
     - +349
     - +266
   * - 4
     - SRAM read (218 ps typical, 240 ps with the 10% derate) to the
       feeder's port register
     - +314
     - +231
   * - 4
     - read valid register to the load enable of the feeder's port register
     - +118
     - +35
   * - 5
     - feeder's port register to the tile's port register, cluster side
     - +406
     - +323
   * - 6
     - tile's port register to the FIFO entry
     - inside the tile
     - met in the first layout
   * -
     - feeder's credit flag to the operand generator, across the width
     - +399
     - +316

The tightest stage is the load enable of the feeder's port registers, which
the scratchpad's read valid register drives through about fifteen buffers.
If the grade's layout leaves it short, a copy of that register in each
feeder cuts the path without a change of cycles. The SRAM figures rest on
typical-only views and are estimates.

10.4 Functional unit
--------------------

The unit keeps the stages of section 3.2, 7 cycles from pop to write inside
the 9 that the schedule fixes. The worst setup slack of each stage over the
five units in the first layout, routed, at SS by the flow's timer, is given
in the following table.

.. list-table:: Functional unit stages in the first layout at 750 ps
   :header-rows: 1

   * - Step
     - Stage
     - Slack (ps)
   * - to n
     - operand registers, from the switch
     - +64.6
   * - n to n + 1
     - 8 x 8 significand product and exponent sum
     - +47.9
   * - n to n + 1
     - addend select
     - +222.1
   * - n + 1 to n + 2
     - compare and swap of product and addend
     - +36.8
   * - n + 2 to n + 3
     - alignment shift with sticky bit
     - +119.1
   * - n + 3 to n + 4
     - 28-bit significand addition
     - +35.8
   * - n + 4 to n + 5
     - leading-zero count and normalization shift
     - +74.7
   * - n + 5 to n + 6
     - rounding and packing
     - +105.6

The longest stages are the significand addition and the compare and swap,
each about 690 ps of the 725 ps after uncertainty. The unchanged RTL met
timing in that layout, so the unit needs no change of stages.

10.5 Vt mix and idle power
--------------------------

SLVT stays on the paths that need it. Release 1.1 had 6.6% SLVT in the tile
and 2.3% in the top's own cells (5.9% with the tiles), and the first layout
has 7.7% in the tile (2,727 of 35,223 cells). The limit is 32% of cells at
each level.

The kit's TT Liberty files (0.7 V, 25 C) give the leakage of an SLVT cell as
about ten times that of its LVT twin, as the following table shows for a few
cells, averaged over their input states.

.. list-table:: Leakage at TT
   :header-rows: 1

   * - Cell
     - LVT (nW)
     - SLVT (nW)
   * - ``INVx1``
     - 0.50
     - 5.10
   * - ``NAND2x1``
     - 0.85
     - 8.54
   * - ``DFFHQNx1``
     - 2.22
     - 22.54
   * - ``SDFHx1``
     - 2.61
     - 26.41

Summed over release 1.1's netlists with these files, leakage is 0.093 mW per
tile and 0.123 mW in the top's own cells, 0.87 mW over the cluster and 5.6%
of its idle power (estimate). With every cell LVT it would be 0.566 mW, so
an SLVT share ``s`` of all cells leaks about 0.566 x (1 + 9.1 s) mW, which
gives the 0.87 mW at the cluster's 5.9%. Leakage does not depend on the
period, while dynamic power grows with the frequency by 10/9. At 1.333 GHz
the idle power is then the leakage plus (15.36 - 0.87) x 10/9 mW, and full
load the leakage plus (136.18 - 0.87) x 10/9 mW. The estimate for a given
share is given in the following table.

.. list-table:: Idle-to-full ratio at 1.333 GHz and TT (estimate)
   :header-rows: 1

   * - SLVT share of all cells
     - Leakage (mW)
     - Idle (mW)
     - Full load (mW)
     - Ratio
   * - 5.9% (release 1.1)
     - 0.87
     - 16.97
     - 151.2
     - 11.2%
   * - 10%
     - 1.08
     - 17.18
     - 151.4
     - 11.3%
   * - 20%
     - 1.60
     - 17.70
     - 151.9
     - 11.6%
   * - 32% (limit)
     - 2.21
     - 18.31
     - 152.6
     - 12.0%

The ratio stays at about 12% or less, under the 15% target, at any share
that the Vt limit allows, so the idle target does not bound the SLVT share.
The measured ratio comes from the power check at 750 ps.

10.6 Clock trees
----------------

The insertion and skew limits are in ps, not shares of the period, and the
trees are built as in release 1.1 on the same floorplan. Release 1.1's
figures at SS against the limits are given in the following table.

.. list-table:: Clock trees of release 1.1 at SS
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Margin
   * - insertion inside the tile
     - 380 ps
     - 307 ps latest, 269 ps mean
     - 73 ps
   * - skew inside the tile
     - 60 ps
     - 37 ps
     - 23 ps
   * - insertion from the cluster root to the tiles' registers
     - 650 ps
     - 480 ps
     - 170 ps
   * - skew across the tile clock pins
     - 120 ps
     - 13 ps
     - 107 ps
   * - port registers from their mean arrival
     - 5% of the period, 41.7 ps and 37.5 ps
     - 13.0 ps (tile), 7.8 ps (cluster)
     - 24.5 ps at 750 ps

The period reaches the trees in two ways. The 5% OCV on clock paths is fixed
in ps (35 ps between tiles, 2 x 20.5 ps on a network input), so it takes a
larger share of the shorter period, which sections 10.1 and 10.2 count. The
port skew bound falls from 41.7 to 37.5 ps. The scan order of section 10.8
changes no clock net. Insertion and skew at 750 ps are given by the run
record.

10.7 Power and IR drop
----------------------

Dynamic power grows by 10/9 from 1.2 to 1.333 GHz and leakage stays. The
figures at TT, scaled from release 1.1, are given in the following table.
The 1.333 GHz figures are estimates.

.. list-table:: Power and static IR drop
   :header-rows: 1

   * - Figure
     - Release 1.1, 1.2 GHz
     - 1.333 GHz (estimate)
     - Limit
   * - standard cells at full load
     - 136.2 mW
     - 151.2 mW
     -
   * - tile registers
     - about 65 mW
     - about 72 mW
     -
   * - tile clock trees
     - about 22 mW
     - about 24 mW
     -
   * - idle
     - 15.36 mW
     - 16.97 mW
     -
   * - idle to full load
     - 11.3%
     - 11.2%
     - 15%
   * - static IR drop, tile
     - 0.17%
     - 0.19%
     - 0.6%
   * - static IR drop, cluster
     - 0.86%
     - 0.96%
     - 1.4%

The drops scale every current by 10/9, the SRAMs' 92 mW included. The SRAM
estimates (4 and 7 mW a bank) do not change with the clock, so these figures
bound the drop from above. Fewer scan hold cells (section 10.8) lower the
power a little, which the table leaves out.

10.8 Scan order and hold cells
------------------------------

In release 1.1 placement stitched the chains by location, before the clock
tree existed. A link between flops on different clock leaves needs hold
delay wherever the capturing leaf is clocked later, and about 4,400 of the
tile's 5,312 hold cells and 3,700 of the top's 7,484 ended on a scan flop's
SI pin, 12% of all placed cells over the cluster. The following table
counts two tile layouts at 750 ps alike, each at its final stage: the first
layout, stitched by location, and a layout ordered by leaf as below. Both
hold the same 8,685 scan flops in four chains, so each column counts 8,681
links from flop to flop. The four links from ``scan_in`` and the four into
the lockup latches are left out.

.. list-table:: Scan links of a tile at 750 ps
   :header-rows: 1

   * - Figure
     - First layout, stitched by location
     - Ordered by leaf
   * - links inside one clock leaf
     - 2,878
     - 8,123
   * - links between leaves
     - 5,803
     - 558
   * - scan hold cells
     - 4,810
     - 465

The chains are therefore stitched again after the clock tree
(``flow/scan_order.tcl``). The flops of each clock are grouped by the leaf
net that clocks them, and the chains of a clock take the leaves in bands of
rising y with their lengths unchanged. Inside a chain the leaves are walked
in columns along the chain's direction, and neighbours in the walk swap
places where that lowers the wire plus 2 um for each ps by which the
capturing leaf is clocked later. Inside a leaf each flop is followed by the
nearest. The lockup latch stands beside its port buffer, so that the half
period behind it goes to the wire from the last flop, and the ``scan_out``
paths, the worst of the first layout, keep their 130 ps from latch to pin.

The target is at least 70% fewer scan hold cells at each level than in
release 1.1, counted on the final netlist by ``scripts/check_hold_cells.py``.
That is at most 1,323 in the tile (4,411 of 5,312 in release 1.1) and 1,116
in the top (3,723 of 7,484). The first layout's 4,810 scan hold cells are
counted the same way, of 5,759 hold cells in all. At the targets the
cluster places about 27,000 fewer cells (estimate). The counts of the
grade's layouts are given by the run record.

10.9 Synchronizers
------------------

The crossings keep the two-flop synchronizers of section 2. No resolution
time or MTBF is derived for them, because the kit gives no metastability
data for its flops. Each core-side synchronizer stage has one core period
less its clock-to-output and setup to resolve, which is about 83 ps less at
1.333 GHz than at 1.2 GHz. Its MTBF at both grades stays an open item.
