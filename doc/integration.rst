=========================================
Guadalope-CGRA cluster: integration notes
=========================================

The cluster is delivered as a hard block of ASAP7 in two speed grades, with
a core clock of 1.2 GHz (833.3 ps) or 1.333 GHz (750 ps). Both grades are
signed off on the same layouts, which are laid out at 750 ps. The cluster
holds eight instances of one hard tile (``cgra_tile``) in a row along its
north edge, 16 scratchpad and 4 staging SRAMs to the south, and its own
logic between them, the barrier watchdog among it. The tile is also
delivered on its own for reuse in other products. From release 2.0 the
watchdog is part of the RTL. The figures come from the layouts of release
2.0.1 at ``FU_COUNT`` = 5: the tile of run 030 (commit 8564e21) and the
cluster of run 031 (commit f0b0185), with the tile's views as committed at
commit f7e2939, and from the checks of release 2.0.1's release run (run
031). Each table names the check or report that gave its figures, and
gives both grades where they differ.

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
differs by corner, as the flat timing check requires. Over the 532
rising-edge arcs of the views, its median is 376.5 ps at SS, 276.2 ps at
TT and 218.8 ps at FF (the flat timing check of run 031). The models and
the abstract do not depend on the period, so they serve both grades, and
the cluster is signed off against the same files at each grade.

The constraint views are written at the layout's period of 750 ps, because
the constraints read the core period from ``CORE_PERIOD_PS`` and the
Makefile sets it to 750 for the build. They name the register that each
port delay counts from, so they read without the procedures of the sign-off
command that the source constraints use. No view file is built for the
1.2 GHz grade. Its constraints are the source constraints
(``constraints/tile_func.sdc``, ``cluster_func.sdc`` and the two shift-mode
files) read with ``CORE_PERIOD_PS`` = 833.3, as the grade's sign-off
configurations (``signoff/tile.toml``, ``signoff/cluster.toml``) read them
in each mode, and they need the sign-off command's procedures. The shift
mode depends on the grade only through the cluster's bound of one core
period on paths between its clocks.

2. Tile
=======

2.1 Outline and pins
--------------------

The tile is 44.118 x 176.580 um, the outline of release 1.1, and uses M1
to M6. Chain pins lie on the west and east edges on M4 and M6, each west pin
at the same offset and on the same layer as its east twin. Feed, result,
clock, reset and scan enable pins lie on the south edge on M5. The supply
pins are M6 straps whose ends reach both side edges.

The pins are given in the following table. The layout of run 030 keeps
the pins and pin order of release 1.1, so its abstract differs from release
1.1's in the header only. Offsets count from the tile's lower-left corner,
along the edge that the pin sits on. ``make pin-map`` writes the table from
the abstract.

.. include:: tile_pins.rst

2.2 Clock and timing
--------------------

``core_clk`` enters on the south edge near the middle. The tile's own tree
has its insertion delay inside the timing models, so a top balances its
registers to the tile's registers, not to the clock pin. The tree is the
same at both grades. The insertion delay and its spread over the 8,685
registers are given in the following table (run 031, the tile's own
timing with extracted parasitics, ``make check-targets``). The range at TT
is given by the flat timing check of the release run.

.. list-table:: Tile clock insertion, pin to registers
   :header-rows: 1

   * - Corner
     - Latest insertion delay (ps)
     - Spread in one tile (ps)
     - Limit (ps)
   * - SS
     - 303
     - 33
     - 380, spread 60
   * - FF
     - 186
     - 24
     - 380, spread 60

The port delays count from the mean clock arrival, which the sign-off
command's clock check puts at 267 ps at SS, 200 ps at TT and 162 ps at FF
(run 031). Every port register is clocked within 14.9 ps of it, against a
limit of 5% of the period (41.7 ps at 1.2 GHz and 37.5 ps at 1.333 GHz).

Every tile port is registered inside the tile. A chain path keeps 110 ps
between the two tiles and 210 ps inside the sender, and a south port keeps
308 ps inside the tile. The derivation is in the plan, section 10.1, and in
the comments of the functional constraints. The tile is closed against the
port delays of the following table, which the functional constraints
derive from the period.

.. list-table:: Tile port delays in functional mode, from the mean clock arrival
   :header-rows: 1

   * - Ports
     - Delay, max and min
     - 1.2 GHz (ps)
     - 1.333 GHz (ps)
   * - chain inputs (``west_*``, ``east_psum_credit``)
     - input
     - 320, -35
     - 320, -35
   * - chain outputs (``east_*``, ``west_psum_credit``)
     - output
     - 598, -25
     - 515, -25
   * - south ports and ``core_rst_n``
     - input and output
     - 500, 0
     - 417, 0

The scan ports have budgets of their own (section 2.4). Every output is
held to a 160 ps transition at its pin. The timing models must match flat
timing within 10 ps on every tile-crossing path, for setup and hold at each
corner. The check leaves clock reconvergence credit out of both views,
because a tile-crossing path has the same common clock point in both. The
worst differences at each grade are given by the flat timing check of the
release run (``make check-flat-timing`` at 1.333 GHz and
``make check-flat-timing-1200`` at 1.2 GHz).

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
``scan_out[i]`` on the east edge. They are stitched again after the clock
tree (``flow/scan_order.tcl``), in order of clock leaf. Each chain keeps its
length and its band of y, its flops are grouped by the leaf that clocks
them, and neighbouring leaves swap places where that saves wire or hold
delay. Each chain ends in a lockup latch (``scan_lockup_i``, transparent
while the clock is low), so the next tile's first register gets half a
period of hold. The latch stands beside its ``scan_out`` port buffer, so
the half period behind it goes to the wire from the last flop. The flops
have only an inverting output, and a chain may invert. The chains hold
2,171, 2,172, 2,171 and 2,171 flops, each followed by its latch (run 031,
from the scan shift simulation).

In functional mode ``scan_out`` launches half a period late, from the
latch, which gets 130 ps to its pin. The receiving tile keeps half the
period less 250 ps from ``scan_in`` to the first flop of each chain, which
is 166 ps at 1.2 GHz and 125 ps at 1.333 GHz. The scan budgets count from
the mean clock arrival, as given in the following table.

.. list-table:: Tile scan budgets in functional mode
   :header-rows: 1

   * - Port
     - Delay, max and min
     - 1.2 GHz (ps)
     - 1.333 GHz (ps)
   * - ``scan_out``
     - output
     - 262, 0
     - 220, 0
   * - ``scan_in``
     - input
     - 642, 357
     - 600, 315

``scan_en`` changes only between patterns, so in functional mode it is a
static input, bounded from its pin by the period less the 220 ps that the
cluster keeps to bring it along the row (613 ps at 1.2 GHz and 530 ps at
1.333 GHz). Shift mode is the same at both grades. There ``scan_in`` is
constrained to change 4.9 to 5.2 ns after the rising edge, as the
neighbour's latch gives it.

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
     - Value (run 031)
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

The cluster is 498.04 x 284.58 um, 7:4, on M1 to M7, the outline of
releases 1.0 and 1.1. The network read and write streams, ``core_clk``,
``core_rst_n`` and ``scan_en`` leave on the south edge, between x 225 and
252 um (run 031). AHB-Lite, ``irq``, ``scan_in`` and ``scan_out`` are on the
west edge, spread over the core's height. The supply pins are on M7, so the
chip's grid joins them from M8.

3.3 Clocks and timing
---------------------

``core_clk`` (1.2 GHz or 1.333 GHz by grade) and ``ahb_hclk`` (400 MHz)
are asynchronous. The port budgets are the same at both grades and count
from the mean clock arrival at the cluster's port registers, 420 ps for the
network streams and 1.0 ns for AHB-Lite and ``irq``. Every port register is
clocked within 18.5 ps of that mean, against 5% of the period (41.7 ps at
1.2 GHz and 37.5 ps at 1.333 GHz). The chip's tree is expected to balance
to the leaves. The clock arrival at the cluster's own registers is given in
the following table (run 031, from the clock sinks of the sign-off
command's timing run, the same at both grades).

.. list-table:: Cluster clock arrival at its own registers
   :header-rows: 1

   * - Corner
     - ``core_clk``, 11,604 registers (ps)
     - ``core_clk`` mean (ps)
     - ``ahb_hclk``, 691 registers (ps)
   * - SS
     - 406 to 450
     - 430
     - 100 to 102
   * - TT
     - 303 to 336
     - 321
     - 74 to 76
   * - FF
     - 245 to 272
     - 259
     - 58 to 61

The limits are 650 ps from the cluster's pin to every register, the tiles'
included, and 120 ps between tiles. The arrival at the tile clock pins, the
spread between them and the latest tile register are given by the flat
timing check of the release run.

3.4 Resets
----------

``core_rst_n`` is asynchronous and must be held low for at least 16
``core_clk`` cycles with the clock running. ``ahb_hresetn`` is released on a
rising edge of ``ahb_hclk`` and held low for at least 2 of its cycles. Its
fall, too, must reach the cluster's pin within the 1.0 ns input budget of
the AHB-Lite ports (section 3.3), since a transfer whose last edge samples
it low is abandoned (interface specification, section 4.1).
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

The watchdog of interface section 4.4 reports a command that the
dispatcher has held longer than ``WATCHDOG.LIMIT`` core cycles. Release 1.1
delivered it as an ECO of release 1.0's routed cluster, and from release
2.0 it is part of the RTL. A driver sets ``LIMIT`` above the longest legal
wait of its command stream (a transfer at the network's lowest rate, or a
run's firings before its BARRIER), counted in ``core_clk`` cycles of the
part's grade, and sets ``IRQ_ENABLE[1]`` to take the report as an
interrupt.
On a report it reads ``STATUS`` and ``IRQ_STATUS``, asserts ``core_rst_n``
for at least 16 core cycles, waits for ``STATUS.CORE_RESET`` to fall,
clears ``IRQ_STATUS[1]`` and pushes its commands again. While
``IRQ_STATUS[1]`` is set, a push to a full queue ends with ERROR rather
than wait states. With ``LIMIT`` left at 0 the cluster behaves as release
1.0. The watchdog adds no port and does not touch the tile.

3.6 Scan
--------

Scan shift runs at 100 MHz with ``scan_en`` held at 1 and both clocks
running. Chains 0 to 3 run from ``scan_in[i]`` through chain ``i`` of tiles
0 to 7 in row order, then through the cluster's own ``core_clk`` flops, to
``scan_out[i]``. Chain 4 holds the ``ahb_hclk`` flops. No chain mixes
clocks. The lengths are given in the following table (run 031, from the
chain record and the scan shift simulation, which shifted a pattern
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
     - 2,901
     - 8 x 2,172
     - 20,269
   * - 1
     - ``core_clk``
     - 2,900
     - 8 x 2,173
     - 20,276
   * - 2
     - ``core_clk``
     - 2,901
     - 8 x 2,172
     - 20,269
   * - 3
     - ``core_clk``
     - 2,900
     - 8 x 2,172
     - 20,268
   * - 4
     - ``ahb_hclk``
     - 691
     - none
     - 691

4. Power
========

Both levels have ``VDD`` and ``VSS`` only. The static IR-drop limit of 2% of
the supply is shared between the levels, because their drops add. The shares
and the worst drops measured on the layouts of release 2.0.1 (run 031) by
the sign-off command's IR-drop check, at the power of each level's workload
run at each grade, are given in the following table. ``VDD`` is the worse
rail of the tile and ``VSS`` that of the cluster.

.. list-table:: IR-drop shares
   :header-rows: 1

   * - Level
     - Supply pins
     - Share
     - 1.2 GHz
     - 1.333 GHz
   * - Tile
     - M6 strap ends on both side edges
     - 0.6%
     - 0.17%
     - 0.19%
   * - Cluster, fed at its M7 pins
     - M7
     - 1.4%
     - 0.75%
     - 0.83%
   * - Chip grid to the cluster's pins
     - 
     - the rest of the chip's budget
     - 
     - 

The SRAMs are counted at 4 mW for each 256 x 64 bank and 7 mW for each
256 x 128 bank. The sign-off command's power check at TT, on the tile's
``rate`` run and the cluster's ``workload`` run, gives the power of the
following table. The cluster counts each tile at the power of the tile's
own run, and its SRAM share is an estimate.

.. list-table:: Power on the workload runs at TT, run 031
   :header-rows: 1

   * - Level
     - 1.2 GHz (mW)
     - 1.333 GHz (mW)
   * - Tile
     - 13.44
     - 14.93
   * - Cluster, tiles and SRAMs included
     - 283.5
     - 304.5

Idle standard-cell power is at most 15% of full load, with the SRAMs left
out. The power ratio check measures it at TT on the routed netlists with
extracted parasitics, over the first microsecond of each run's steady
window in the cluster testbench, with the SRAMs' power left out. It runs at
each grade (``make check-power-ratio`` at 1.333 GHz and
``make check-power-ratio-1200`` at 1.2 GHz). In run 031 it gave 17.34 mW
idle against 139.91 mW at full load (12.4%) at 1.2 GHz, and 19.10 mW
against 155.42 mW (12.3%) at 1.333 GHz.

In the idle run every tile's root gate is closed. What stays clocked is the
free-running branch of each tile (292 flops at its ports and on the
FIFOs' write side), the cluster's own ungated ``core_clk`` logic (the
synchronizers of the crossings and the watchdog's core side among it), the
691 ``ahb_hclk`` flops and the clock pins of all 20 SRAMs.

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
     - Release 2.0.1 (commit f4b6fd0) has the tile of run 030 (commit
       8564e21) and the cluster of run 031 (commit f0b0185), one layout of
       each for both grades. Its verdicts are those of its release run
       (run 031), a ``make signoff`` in a clean clone with ``--release`` on
       the tile and the cluster at each grade, which gave SIGNOFF PASS on
       all four (README, section 5). Release 2.0 (commit 0d45604) has run
       030's layouts of both levels. Release 1.1 (commit 55b17e3, run 026)
       delivered the watchdog as an ECO of release 1.0's routed cluster, and
       release 1.0 is commit 394c066 (run 021).
   * - Boundary timing margin
     - The worst difference between the models and flat timing, against a
       limit of 10 ps, is given at each grade by the flat timing check of
       the release run.
   * - SRAM timing
     - Typical-only views, so SRAM paths are estimates at SS and FF.
   * - Synchronizer MTBF
     - Not derived, because the kit gives no metastability data. Each
       core-side stage has about 83 ps less time to resolve at 1.333 GHz
       than at 1.2 GHz (the plan, section 10.9).
