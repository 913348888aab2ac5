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
     - 0.833 ns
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
qualified by it, and the reset handshakes and status bits. They are
listed in the sign-off configuration of the cluster.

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
neighbour's pins face them across the channel. South pins use M5. The input
FIFOs sit at the south beside the feed pins, the units above them in a
2 x 3 grid (two columns, three rows, five units), the reduction unit at the height of the chain pins, the output
FIFO at the south beside the result pins and the firing controller at the
grid's centre.

With the plan's 36,000 cells at 0.13 um2 a cell, the core needs
36,000 x 0.13 / 0.68 = 6,880 um2, so 42 x 168 um (7,056 um2). Synthesis gave
20,700 cells, fewer than planned, and the flow derives the outline from the
synthesized area with scan flops: the core is 38.39 x 156.06 um at 68% and
the die 39.26 x 157.14 um (1:4.003).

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
shared logic channel. Network pins and the address generators sit at the
south centre, and the AHB slave, command queue, dispatcher and scan pins at
the south-west.

The area budget is given in the following table, with the plan's tile
outline.

.. list-table:: Cluster area budget
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 8 tiles of 42 x 168 um
     - 56,448
   * - 16 x ``fakeram_256x64`` (16.72 x 42 um)
     - 11,236
   * - 4 x ``fakeram_256x128`` (16.72 x 84 um)
     - 5,618
   * - top cells, 32,000 x 0.13 um2
     - 4,160
   * - total
     - 77,462

At 62% the core is 124,900 um2, which at 7:4 is 467 x 267 um. The tile row
takes 168 um, leaving a south band of 99 um. The flow derives the outline
from the tile's real outline: the die is 459.05 x 262.44 um (7:4.001),
with channels of 9.99 um between tiles.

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
the same hold margin. The derivation is in the tile's constraint file.

5.3 SRAM hold
-------------

The fakeram views require 50 ps of hold at every corner (55 ps with the
derate on a typical-only view). The SRAM clock pins are taken from an earlier
tap of the register tree, so the clock reaches the macro before the
registers that drive it, and hold buffers are needed only where the tap
falls short.

6. Clock tree
=============

The ``core_clk`` pin is at the south centre. The top tree reaches every tile
clock pin within 250 ps and the tile's own tree is planned at 330 ps, against
limits of 650 ps and 380 ps. Skew is at most 120 ps across tiles and 60 ps
inside a tile.

The top's own registers are balanced to the tiles' port registers, not to
the tile clock pins. A feeder register clocked at the tile pin's 250 ps
would launch about 330 ps before the tile's input register captures, and
each of the 1,064 feed inputs would then need about 300 ps of hold delay.
The tile's Liberty model carries its insertion delay, so the top's tree
builder sees the tile's clock pin as a sink about 330 ps deep and places the
top's registers near 580 ps, within the 650 ps limit. Clock wires are estimated on M5, whose resistance is less
than half the platform default.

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
tiles' M6 pins.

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

The tile was synthesized at three unit counts to set ``FU_COUNT``, from the
RTL with the two-entry output packing and the 16-entry output FIFO that five
and six units need. The placed count is estimated with the
placed-to-synthesized ratio of the tile at four units in run 018 (25,917
placed for 20,683 synthesized, 1.253), and the top's own 55,059 placed
cells of run 018 are added to eight tiles. The counts are given in the
following table.

.. list-table:: Tile cell counts by ``FU_COUNT``
   :header-rows: 1

   * - ``FU_COUNT``
     - Synthesized cells
     - Registers
     - Placed tile (estimate)
     - Cluster total (estimate)
   * - 4
     - 20,912
     - 7,158
     - 26,200
     - 264,700
   * - 5
     - 27,142
     - 8,685
     - 34,010
     - 327,100
   * - 6
     - 29,148
     - 9,152
     - 36,520
     - 347,200

A fifth unit adds about 6,200 synthesized cells, because it also doubles
the output FIFO (1,056 more flops), and a sixth adds about 2,000. Five units
bring the total nearest 320,000, about 2% above it, and the tile near the
statement's 36,000 cells. An earlier count at five and six units without the
two-entry packing (21,674 and 22,687 cells) had dropped the elementwise
adders of units 4 and 5, whose results then reached no output.
