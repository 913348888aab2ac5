=========================================
Guadalope-CGRA cluster: integration notes
=========================================

The cluster is delivered as a hard block of ASAP7 at a 1.2 GHz core clock.
It holds eight instances of one hard tile (``cgra_tile``) in a row along its
north edge, 16 scratchpad and 4 staging SRAMs to the south, and its own
logic between them. The tile is also delivered on its own for reuse in other
products. The figures come from the layout of run 020 at ``FU_COUNT`` = 5,
which the release build of run 021 rebuilt unchanged at release 1.0, and
each table names the check or report that gave them.

1. Hand-off views
=================

``make views`` builds the views in the following table into
``build/tile/views/`` and ``build/cluster/views/``. The tile's abstract and
its three timing models are also committed in ``views/``, each headed with
the commit of the sources it was built from. ``make views-commit`` copies
them there from a build of committed sources, and sign-off checks that the
committed files equal a fresh build.

.. list-table:: Views
   :header-rows: 1

   * - View
     - Tile
     - Cluster
   * - Layout
     - ``cgra_tile.gds``
     - ``cgra_cluster.gds`` (tiles merged, SRAMs as abstracts)
   * - Abstract
     - ``cgra_tile.lef``
     - ``cgra_cluster.lef``
   * - Timing, SS, TT and FF
     - ``cgra_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``cgra_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Netlist
     - ``cgra_tile.v``
     - ``cgra_cluster.v``
   * - Parasitics
     - ``cgra_tile.spef``
     - ``cgra_cluster.spef``
   * - Constraints, functional and scan shift
     - ``cgra_tile_func.sdc``, ``cgra_tile_shift.sdc``
     - ``cgra_cluster_func.sdc``, ``cgra_cluster_shift.sdc``

Each timing model is written in a session of its own corner, from
constraints without driving cells. The models' clock-to-output therefore
differs by corner, and the flat timing check confirms it (median 371 ps at
SS, 273 ps at TT and 216 ps at FF over 532 arcs, run 021). The constraint views name the
register that each port delay counts from, so they read without the
procedures of the sign-off command that the source constraints use.

2. Tile
=======

2.1 Outline and pins
--------------------

The tile is 44.118 x 176.580 um (run 020) and uses M1 to M6. Chain pins lie
on the west and east edges on M4 and M6, each west pin at the same offset
and on the same layer as its east twin. Feed, result, clock, reset and scan
enable pins lie on the south edge on M5. The supply pins are M6 straps whose
ends reach both side edges.

The pins are given in the following table (run 020). Offsets count from
the tile's lower-left corner, along the edge that the pin sits on.
``make pin-map`` writes the table from the abstract.

.. include:: tile_pins.rst

2.2 Clock and timing
--------------------

``core_clk`` enters on the south edge near the middle. The tile's own tree
has its insertion delay inside the timing models, so a top balances its
registers to the tile's registers, not to the clock pin. The insertion
delay and its spread are given in the following table (run 020, flat
timing of the cluster with extracted parasitics, ``make check-flat-timing``).
The tile's own timing (``make check-targets``) gives the same latest
arrival and spread at SS and FF.

.. list-table:: Tile clock insertion, pin to registers
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Spread in one tile (ps)
     - Limit (ps)
   * - SS
     - 270 to 308
     - 37
     - 380, spread 60
   * - TT
     - 200 to 229
     - 29
     - 380, spread 60
   * - FF
     - 158 to 185
     - 26
     - 380, spread 60

Every tile port is registered inside the tile. The tile is closed against
budgets outside its ports: 400 ps before the chain inputs and 560 ps after
the chain outputs, and 500 ps outside each south port. Every output is
held to a 160 ps transition at its pin. The timing models match
flat timing within 10 ps on every tile-crossing path, checked for setup and
hold at each corner on 8,170 slacks of the eight tiles. The check leaves
clock reconvergence credit out of both views, because a tile-crossing path
has the same common clock point in both. The worst differences are given
in the following table (run 020, ``make check-flat-timing``).

.. list-table:: Tile models against flat timing
   :header-rows: 1

   * - Corner
     - Chain pins (ps)
     - South pins (ps)
     - Reset and scan enable (ps)
     - Worst path
   * - SS
     - 1.0
     - 4.4
     - 5.6
     - setup of ``scan_en`` into tile 0
   * - TT
     - 0.6
     - 4.3
     - 4.1
     - setup of ``result_credit`` into tile 2
   * - FF
     - 0.5
     - 3.5
     - 2.9
     - setup of ``result_credit`` into tile 2

On ``result_credit`` the top's driver arrives 5.7 ps later at SS with the
model than in flat timing, because the model's pin capacitance is larger
than the load that the driver sees through the tile's wiring. On
``scan_en`` the model's setup constraint is 5.6 ps looser than the flat
path to the units' scan-enable pins, so the model is the optimistic view
there. Flat timing still leaves 65.6 ps of slack on that path.

2.3 Reset
---------

The tile's ``core_rst_n`` is synchronous and active low, and is registered
once more inside the tile. The cluster drives it from its reset tree, two
registered stages after the synchronizer, and its pulse of at least 16
cycles covers the synchronizer, the tree and the tile's own register (the
plan, section 2). While it is low every clock gate in the tile is open, so
the reset reaches gated registers. A top that reuses the tile must drive it
from a ``core_clk`` register in the same way.

2.4 Scan
--------

The tile has four scan chains from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge. Each ends in a lockup latch
(``scan_lockup_i``, transparent while the clock is low), so the next tile's
first register gets half a period of hold. The flops have only an inverting
output, and a chain may invert. The chains hold 2,171, 2,172, 2,171 and
2,171 flops (run 020, from the floorplan check), each followed by its
latch. In shift mode ``scan_in`` is constrained to change 4.9 to 5.2 ns
after the rising edge, as the neighbour's latch gives it.

3. Cluster
==========

3.1 Tile row
------------

The tiles sit west to east in one row along the north edge of the core, all
in the same orientation (N), with the abutment rules of the following
table. ``make check-chain-pins`` confirms them from the cluster's DEF and the
tile's abstract.

.. list-table:: Tile row rules
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Value (run 020)
   * - Channel between neighbours
     - at most 10 um, plain (9.98 um)
   * - Chain pins
     - each east pin faces its neighbour's west twin at the same offset and
       layer, joined by one straight net (945 pairs over 7 channels, 0 nm
       apart)
   * - Orientation
     - one for the whole row, N or FS, never mirrored left to right
   * - Row position
     - 7 um below the core's north edge; the channel above the row carries
       the barrier token back from tile 7 to the dispatcher
   * - Tile 0, west side
     - partial-sum inputs tied low, ``west_psum_credit`` unconnected,
       configuration and tokens from the dispatcher, ``scan_in[3:0]`` from
       the cluster's ports
   * - Tile 7, east side
     - ``east_psum_credit`` tied low, ``east_token_valid`` to the
       dispatcher, other outputs unconnected, ``scan_out[3:0]`` into the
       cluster's own core scan flops

3.2 Placement in the chip
-------------------------

The cluster is 498.04 x 284.58 um (run 020), 7:4, on M1 to M7. The network
read and write streams, ``core_clk``, ``core_rst_n`` and ``scan_en`` leave
on the south edge, between x 223 and 252 um. AHB-Lite, ``irq``,
``scan_in`` and ``scan_out`` are on the west edge, spread over the core's
height. The supply pins are on M7, so the chip's grid joins them from M8.

3.3 Clocks and timing
---------------------

``core_clk`` (1.2 GHz) and ``ahb_hclk`` (400 MHz) are asynchronous. The
port budgets count from the mean clock arrival at the cluster's port
registers: 420 ps for the network streams and 1.0 ns for AHB-Lite and
``irq``. The chip's tree is expected to balance to the leaves. The cluster's
insertion delay from its ``core_clk`` pin is given in the following table
(run 020, ``make check-flat-timing``).

.. list-table:: Cluster clock insertion
   :header-rows: 1

   * - Corner
     - To the latest register (ps)
     - Tile clock pins (ps)
     - Between tile clock pins (ps)
   * - SS
     - 480
     - 159 to 172
     - 13
   * - TT
     - 360
     - 118 to 131
     - 13
   * - FF
     - 292
     - 95 to 107
     - 12

The limits are 650 ps from the cluster's pin and 120 ps between tiles.

3.4 Resets
----------

``core_rst_n`` is asynchronous and must be held low for at least 16
``core_clk`` cycles with the clock running. ``ahb_hresetn`` is released on a
rising edge of ``ahb_hclk`` and held low for at least 2 of its cycles.
Either may be applied alone while the other domain works. The interface
specification, section 2 (Clocks and resets), gives what each does, and no
port accepts a transfer while the logic behind it is in reset.

3.5 Programming
---------------

The AHB-Lite registers are given in the interface specification, section
4.2 (Register map), and the commands in its section 5. A typical
reduction over the eight tiles is:

1. PATTERN for the fill, LOAD of the operands.
2. CONFIG of the unit selects and ``REDUCTION`` in every tile
   (``CHAIN_FIRST`` in tile 0, ``CHAIN_LAST`` in tile 7).
3. RESULTS, PATTERN for operands A and B, CONFIG of ``FIRE`` in every tile,
   RUN.
4. BARRIER, PATTERN for the drain, STORE, NOTIFY.

The host learns of completion from ``DONE_COUNT``, or from ``irq`` once
``IRQ_ENABLE`` is set.

From release 1.1 the watchdog of interface section 4.4 reports a command
that the dispatcher has held longer than ``WATCHDOG.LIMIT`` core cycles.
A driver sets ``LIMIT`` above the longest legal wait of its command stream
(a transfer at the network's lowest rate, or a run's firings before its
BARRIER), and sets ``IRQ_ENABLE[1]`` to take the report as an interrupt.
On a report it reads ``STATUS`` and ``IRQ_STATUS``, asserts ``core_rst_n``
for at least 16 core cycles, waits for ``STATUS.CORE_RESET`` to fall,
clears ``IRQ_STATUS[1]`` and pushes its commands again. While
``IRQ_STATUS[1]`` is set, a push to a full queue ends with ERROR rather
than wait states. With ``LIMIT`` left at 0 the cluster behaves as release
1.0. The watchdog adds no port, and the tile and its views are unchanged.

3.6 Scan
--------

Scan shift runs at 100 MHz with ``scan_en`` held at 1 and both clocks
running. Chains 0 to 3 run from ``scan_in[i]`` through chain ``i`` of tiles
0 to 7 in row order, then through the cluster's own ``core_clk`` flops, to
``scan_out[i]``. Chain 4 holds the ``ahb_hclk`` flops. No chain mixes
clocks. The lengths are given in the following table (run 020, from the
floorplan check and the scan shift simulation, which shifted a pattern
through every chain of the routed netlist with no wrong sample).

.. list-table:: Cluster scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Cluster flops
     - Tile flops and latches
     - Flops in all, latches aside
   * - 0
     - ``core_clk``
     - 2,889
     - 8 x 2,172
     - 20,257
   * - 1
     - ``core_clk``
     - 2,888
     - 8 x 2,173
     - 20,264
   * - 2
     - ``core_clk``
     - 2,889
     - 8 x 2,172
     - 20,257
   * - 3
     - ``core_clk``
     - 2,888
     - 8 x 2,172
     - 20,256
   * - 4
     - ``ahb_hclk``
     - 641
     - none
     - 641

4. Power
========

Both levels have ``VDD`` and ``VSS`` only. The static IR-drop limit of 2% of
the supply is shared between the levels, because their drops add. The shares
and the worst drops measured on run 020 by the sign-off command's IR-drop
check, at the power of each level's workload run, are given in the
following table.

.. list-table:: IR-drop shares
   :header-rows: 1

   * - Level
     - Supply pins
     - Share
     - Measured
   * - Tile
     - M6 strap ends on both side edges
     - 0.6%
     - 0.17%
   * - Cluster, fed at its M7 pins
     - M7
     - 1.4%
     - 0.86% (sign-off, worse rail)
   * - Chip grid to the cluster's pins
     - 
     - the rest of the chip's budget
     - 

The SRAMs are counted at 4 mW for each 256 x 64 bank and 7 mW for each
256 x 128 bank. Idle standard-cell power is at most 15% of full load, with
the SRAMs left out. The power ratio check (``make check-power-ratio``)
measures it at TT on the routed netlists with extracted parasitics, over
the first microsecond of each run's steady window in the cluster
testbench. The SRAMs' 67.14 mW, the same in every run, are left out. The
figures of run 020 are given in the following table.

.. list-table:: Standard-cell power, run 020
   :header-rows: 1

   * - Run
     - Window (ns)
     - Power (mW)
     - Idle against it
   * - ``idle``
     - 822.3 to 1,822.3
     - 15.36
     - 
   * - ``full_load``, every unit firing each cycle
     - 2,049.9 to 3,049.9
     - 136.18
     - 11.3%
   * - ``workload``, the reduction workload
     - 1,889.9 to 2,889.9
     - 112.32
     - 13.7%

In the idle run every tile's root gate is closed. What stays clocked is the
free-running branch of each tile (292 flops at its ports and on the
FIFOs' write side), 1,888 flops of the cluster's own ``core_clk`` logic
(the 28 synchronizer flops of the crossings among them), the 641
``ahb_hclk`` flops and the clock pins of all 20 SRAMs. The clock
network takes 50% of idle power and the clocked flops 46%. The tiles
take 9.01 mW of it and the top's clock tree and glue 3.29 mW.

5. SRAM views
=============

The SRAMs are the PDK's ``fakeram_256x64`` and ``fakeram_256x128``, which
carry a typical timing view only. Setup and hold on paths into and out of
them are therefore estimates at SS and FF, with a 10% derate in place of
5%, and so is the SRAMs' share of power and IR drop, which rests on the
fixed estimates above.

6. Open items
=============

The following items are open at hand-off.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Release
     - Release 1.0 is commit 394c066. Both levels gave SIGNOFF PASS under
       ``--release`` in a clean build of it, and the committed views in
       ``views/`` equal that build's (run 021). Release 1.1 is commit
       55b17e3: a clean-clone ``make signoff`` of it gave SIGNOFF PASS
       under ``--release`` on the tile, on release 1.0's cluster and on the
       watchdog ECO (run 026). The ECO is built by ``make eco`` on release
       1.0's routed cluster, and its figures are given in the README. Its 98 new registers are scan
       flops: 48 ``core_clk`` registers lengthen chain 3 to 20,304 flops
       and 50 ``ahb_hclk`` registers lengthen chain 4 to 691 (run 025).
   * - Boundary timing margin
     - The worst difference between the models and flat timing is
       5.6 ps at SS, on the setup of ``scan_en``, against a limit of
       10 ps.
   * - SRAM timing
     - Typical-only views, so SRAM paths are estimates at SS and FF.
