===================================================
Run 027: both levels laid out at 750 ps
===================================================

Run 027 is ``make all`` at commit 1c55b6a with the views of commit 73239d1,
followed by sign-off runs of all four configurations with ``--record``
(the cluster's without the DRC deck and the mutants, which took their turn
in the release run). It is the first layout of the 1.333 GHz grade, with
the watchdog in the RTL (commit 85ce097), the constraints derived from the
period (commit dccfcc2) and the scan chains ordered from the clock tree.
The plan of the grade is section 10 of ``doc/plan.rst``.

1. Getting there
================

Three earlier builds of the same session did not reach sign-off, and each
left a change behind.

* The first tile at 750 ps, built with release 1.1's flow and RTL, met
  setup by +23.9 ps and hold by +7.6 ps at its final stage, by the flow's
  timer. Its die came out 44.172 um wide and its chain pins 0.144 um lower,
  because the outline and the pin band followed the synthesized area. The
  tile now keeps release 1.1's outline and the pin shapes of its abstract
  (``flow/tile_pins.tsv``, written by ``scripts/pin_record.py``), and the
  cluster its outline of 498.042 x 284.580 um. The LEF of this run differs
  from release 1.1's in its header lines only.
* In that tile, 5,766 of 8,618 scan links joined flops on different clock
  leaves and carried all 4,252 scan-path hold cells. The 2,852 links inside
  a leaf carried none. The chains are therefore stitched again after the
  clock tree (``flow/scan_order.tcl``).
* The first cluster at 750 ps missed by 47 ps from ``scan_en`` to tile 7's
  pin, because the tile's own scan-enable tree took 593 ps of the period.
  The tile now bounds it at the period less 220 ps.
* Global route left one track over on two gcell edges of M6 beside the
  SRAM next to the network write pins, and later one on M2 among a unit's
  full adders in the tile. The strip kept free of cells along each SRAM's
  pin edge is now twice the halo, and the tile's full adders keep one site
  clear on each side. Both levels then routed with no overflow.
* A build that moved each chain's end pin without looking at its net
  differed from the RTL in 38 registers of one unit's rounding. The end of
  chain 1 was taken from an inverter that the old last flop also drove
  into functional logic. Equivalence and sign-off's rtl check both failed
  on it. The stage now moves only the chain's own pin (commit 1c55b6a), and
  both levels are proved equal to the RTL.

2. Scan order and hold cells
============================

After the clock tree, each chain keeps its length and its band of y. Its
flops are grouped by the leaf net that clocks them, the leaves are walked
in columns, and neighbours swap where that lowers the wire plus 2 um for
each ps by which the capturing leaf is clocked later. The links of this run
are given in the following table.

.. list-table:: Scan links after the clock tree
   :header-rows: 1

   * - Level
     - Inside a leaf
     - Between leaves
     - To a leaf clocked over 10 ps later
   * - tile
     - 8,123
     - 558
     - 4
   * - cluster (own flops)
     - 11,677
     - 611
     - 8

Hold cells are counted on the final netlists by
``scripts/check_hold_cells.py``, which follows each cell named by hold
repair to the pins it delays. On release 1.1's netlists the same count
gives the baseline, and the check fails there, as it must. The counts are
given in the following table.

.. list-table:: Hold cells by kind
   :header-rows: 1

   * - Layout
     - Scan path
     - Port input
     - Output
     - Data
     - All
   * - tile, release 1.1
     - 4,411
     - 566
     - 0
     - 335
     - 5,312
   * - tile, run 027
     - 458
     - 607
     - 46
     - 457
     - 1,568
   * - cluster, release 1.1
     - 3,723
     - 148
     - 0
     - 3,613
     - 7,484
   * - cluster, run 027
     - 485
     - 84
     - 0
     - 4,259
     - 4,828

Scan-path hold cells fell by 89.6% in the tile and 87.0% in the top,
against the bar of 70% (at most 1,323 and 1,116). The data hold cells of
the top rose by 646. The core chains of the top hold 2,900 or 2,901 flops
each and chain 4 holds 691, so the spread of the core chains is one flop
(47 in release 1.1's ECO layout).

3. Sign-off of the layouts
==========================

The four configurations were run with ``--record`` on this build. The
tiles' runs were whole; the clusters' left out the DRC deck, the mutants,
coverage and the level check, which the release run was to give. The
verdicts were the following:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS tile_1333: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PARTIAL cluster_1333 (not signed off): 25 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF FAIL cluster (not signed off): 23 passed; failed: power, ir

The cluster's power and IR drop could not run, because the tile's run of
its grade had not yet written its report. Run again with ``--only power,ir``
once it had, both passed, and the figures were recorded. The main figures
are given in the following table.

.. list-table:: Sign-off figures of run 027
   :header-rows: 1

   * - Figure
     - Tile, 1.2 / 1.333 GHz
     - Cluster, 1.2 / 1.333 GHz
   * - Setup slack at SS
     - +40.7 / +22.0 ps
     - +115.9 / +32.6 ps
   * - Hold slack at FF
     - +7.1 ps
     - +8.7 ps
   * - Power on the workload
     - 13.1 / 14.6 mW
     - 280.6 / 301.3 mW
   * - Static IR drop
     - 0.15% / 0.17%
     - 0.59% / 0.66%
   * - Clock latency, skew, port skew at SS
     - 265, 35.5, 15.8 ps
     - 410, 30.4, 14.6 ps

The project's own checks on this build passed: floorplan on the final
layouts (19 and 23 items), chain pins, scan shift through every chain of
both netlists, four-state runs, targets (SLVT 7.5% in the tile, 5.1% in
the top and 7.1% with the tiles; tile insertion 305 ps and skew 33 ps at
SS), hold cells, and the bad inputs of chain pins and hold cells failed as
they must. Equivalence of both routed levels with their RTL holds.
