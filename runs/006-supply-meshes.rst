===============================
Run 006: supply meshes for IR
===============================

Static drop was estimated in the layout tool on the routed databases, with
an input activity of 0.2 at the typical corner (tile 51.8 mW) and the
straps as sources, by rebuilding only the grid with other pitches. At the
cluster each tile was counted at 52 mW and each SRAM at 4 or 7 mW. The
sign-off command measures drop on its own workload, so these are
estimates.

The tile's drop lay mostly along the M1 and M2 rails between M5 straps, as
the following table shows.

.. list-table:: Tile, worst drop on VDD by strap pitch
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - Drop
   * - 5.4
     - 5.4
     - 1.09%
   * - 5.4
     - 2.7
     - 0.96%
   * - 2.7
     - 5.4
     - 0.59%
   * - 2.16
     - 5.4
     - 0.49%
   * - 1.8
     - 5.4
     - 0.41%

The tile's share of the 2% is 0.6%, so the M5 pitch is now 1.8 um, which
keeps about a third in hand for a busier workload.

At the cluster the drop lay in the south band's rails and M5 and M6 straps,
not in the M7 straps over the tiles. The following table gives the
estimates.

.. list-table:: Cluster, worst drop on VDD by strap pitch
   :header-rows: 1

   * - M5 and M6 pitch (um)
     - M7 pitch (um)
     - M7 width (um)
     - Drop
   * - 10.8
     - 10.8
     - 0.544
     - 1.90%
   * - 10.8
     - 5.4
     - 0.544
     - 1.63%
   * - 10.8
     - 5.4
     - 1.088
     - 1.64%
   * - 5.4
     - 10.8
     - 0.544
     - 0.74%
   * - 5.4
     - 5.4
     - 0.544
     - 0.65%

The cluster's M5 and M6 pitch is now 5.4 um with M7 at 10.8 um (0.74%,
against 1.4%).
