===================================
Run 004: cluster, first route
===================================

The cluster was floorplanned from the routed tile's views (die 39.312 x
157.140 um): die 459.756 x 262.710 um, the tile row at y = 103.104 um with
9.98 um channels, and the SRAM slices along the south edge. Three
decisions came from its first passes.

Global routing ended with 4, then 2, overflowing gcell edges around the
bottom of tiles 0 and 1, where the south band's horizontal nets meet the
tiles' south pins:

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks;
   all have free tracks.

The cluster's layers are 11% used, so the capacity adjustments were lowered
(M2 0.5 to 0.3, M3 0.3 to 0.2, M4 and M5 0.25 to 0.15, M6 and M7 to 0.1),
after which global routing ended with none.

The first detailed route left 16 spacing markers on M4, all at y = 44.16 um,
where the two banks of each stack abutted: the lower bank's top supply
stripe and pins against the upper bank's. The stacks now keep a gap of
0.384 um (eight M4 tracks), and the final check found no marker.

The placer's timing-driven repair had used the freed delay cells as plain
buffers (3,584 HB1 cells). Delay cells are now freed around hold repair
alone.

The following table gives the stages of the last pass.

.. list-table:: Run 004, cluster stages
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router markers
     - Cells
   * - placement
     - -0.031
     - -0.024
     -
     -
     - 46,612
   * - clock tree
     - 0.017
     - 0.006
     -
     -
     - 51,465
   * - global route
     - 0.067
     - 0.007
     - 0
     -
     - 57,223
   * - final
     - 0.077
     - 0.004
     - 0
     - 0
     - 57,223

In an earlier pass, hold repair after the tree inserted 7,474 buffers, 2,074
of them in front of scan inputs: the chains cross branches whose registers lie up to 105 ps
apart. Tile pairs do not yet share a clock branch, and IR drop, DRC and LVS
of the merged GDS were not run.
