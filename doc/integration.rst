=======================================
Guadalope-CGRA cluster: integration notes
=======================================

1. Hand-off views
=================

The cluster is delivered as a hard block with the views in the following
table. ``make views`` builds them into ``build/cluster/views/`` and
``build/tile/views/``.

.. list-table:: Views
   :header-rows: 1

   * - View
     - Tile
     - Cluster
   * - Layout
     - ``cgra_tile.gds``
     - ``cgra_cluster.gds`` (tiles and SRAMs merged)
   * - Abstract
     - ``cgra_tile.lef``
     - ``cgra_cluster.lef``
   * - Timing
     - ``cgra_tile_{ss,tt,ff}.lib``
     - ``cgra_cluster_{ss,tt,ff}.lib``
   * - Netlist
     - ``cgra_tile.v``
     - ``cgra_cluster.v``
   * - Parasitics
     - ``cgra_tile.spef``
     - ``cgra_cluster.spef``
   * - Constraints
     - ``tile_func.sdc``, ``tile_shift.sdc``
     - ``cluster_func.sdc``, ``cluster_shift.sdc``

The SRAM views are the PDK's ``fakeram_256x64`` and ``fakeram_256x128``
macros, which carry a typical timing view only. Timing figures that rest on
them are estimates.

2. Clocks and resets
====================

``core_clk`` enters at the south centre and ``ahb_hclk`` on the west edge.
The chip's clock tree is expected to balance to the leaves, so the port
budgets count from the mean clock arrival at the cluster's port registers
(420 ps for the network streams, 1.0 ns for AHB-Lite). The cluster's own tree
adds at most 650 ps of insertion delay from the ``core_clk`` pin.

``core_rst_n`` is asynchronous and must be held low for at least 16
``core_clk`` cycles with the clock running. ``ahb_hresetn`` must be released
on an ``ahb_hclk`` edge. Either reset may be applied alone; the interface
specification (section 2) gives what each does.

3. Placement in the chip
========================

The network read and write streams leave on the south edge near the centre,
AHB-Lite, ``irq`` and the scan ports on the west edge near the south-west
corner. The block is 7:4 and uses M1 to M7. Its supply pins are on M7, so the
chip's grid joins it from M8.

The block's static IR-drop budget is 1.4% of the supply, measured with the
supply fed at its M7 pins. The chip's grid must keep its own drop to the
block's pins within the remainder of the chip budget.

4. Programming
==============

A typical sequence for one reduction over the eight tiles is:

1. PATTERN for the fill, LOAD of the operands.
2. CONFIG of ``MODE``, ``FU_SEL0`` to ``FU_SEL3`` and ``REDUCTION`` in every
   tile (``CHAIN_FIRST`` in tile 0, ``CHAIN_LAST`` in tile 7).
3. RESULTS, PATTERN for operands A and B, CONFIG of ``FIRE`` in every tile,
   RUN.
4. BARRIER, PATTERN for the drain, STORE, NOTIFY.

A LOAD followed by a RUN needs no barrier. A RUN followed by a STORE of its
results needs one. The host learns of completion from ``DONE_COUNT`` or from
``irq`` once ``IRQ_ENABLE`` is set.

5. Test
=======

Scan shift runs at 100 MHz with ``scan_en`` held at 1. Chains 0 to 3 run
through all eight tiles and the cluster's own ``core_clk`` flops, chain 4
through the ``ahb_hclk`` flops. Both clocks must run during shift. The chain
lengths are reported by the flow in ``build/cluster/reports/scan_chains.txt``.
