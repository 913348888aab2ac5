==================================
Run 020: both levels at five units
==================================

Run 020 built both levels from commit 34b7437 (``FU_COUNT`` = 5, the
``result_flags`` tile output, the window flags register and the
leftover-row barrier) with the flow of run 019, on a working tree ahead of
that commit. The tile synthesized to 27,161 cells, 8,685 of them
registers, against 20,683 at four units in run 018.

1. Tile
=======

The five units stand in the grid of run 019: rows of two, two and one,
the empty sixth box shared by the channel's logic. The first layout
overflowed one M3 gcell edge at the grid's centre with 15% of M3 reserved;
with 10% it routed with no overflow and no router DRC violation.

Sign-off of that layout failed only the view comparison, but the cluster's
sign-off then found 48 pins over the slew limit, all of them tile outputs:

.. code-block:: text

   fail slew/func/SS: 48 pins over; worst gen_tile[2].u_tile/result_data[29]
        0.3532 ns (at most 0.32), wire25152/A 0.3532 ns (at most 0.32)

The registers behind ``result_data`` take results straight from the units
when the output FIFO is empty, so the placer pulled them and their port
buffers (BUFx3) up to 130 um from the south pins. The tile had no limit at
its outputs, so nothing repaired the wire. The tile's constraints now hold
every output to 160 ps at its pin; ``result_data[29]`` then reads 55 ps,
behind a buffer 37 um from the pin.

.. list-table:: Tile, sign-off figures
   :header-rows: 1

   * - Figure
     - Run 018 (four units)
     - Run 020, first layout
     - Run 020, output limit
   * - Setup WNS at SS
     - +3.2 ps
     - +24.4 ps
     - +27.7 ps
   * - Hold WNS at FF
     - +7.2 ps
     - +7.4 ps
     - +7.9 ps
   * - Placed cells
     - 25,917
     - 35,293
     - 34,889
   * - Cell area
     - 4,542.8 um2
     - 5,852.1 um2
     - 5,834.3 um2
   * - IR drop
     - 0.17%
     - 0.13%
     - 0.17%
   * - Power at TT (rate run)
     - 11.8 mW
     - 13.2 mW
     - 13.1 mW

The worst setup paths at SS are the lockup latches to ``scan_out[2]`` and
``scan_out[3]`` (+27.7 ps), then the west chain inputs (+63.1 ps by the flow on
``west_psum_data``) and the units' significand adders
(``add_small`` to ``normalize_sum``). Hold at FF is worst on the adders'
and FIFOs' short register-to-register paths (+7.9 ps), where repair stopped
at its 6 ps margin. The flow's final report read +27.1 ps and +8.3 ps on
the same layout, and the ``scan_out`` paths within 2.6 ps of sign-off.

2. Cluster
==========

On the first tile's views the cluster routed with +24.2 ps of setup and
+7.9 ps of hold by the flow, and sign-off failed only the tiles' output
slew above. Rebuilt on the second tile's views, it missed setup by 73 ps on
the barrier token from tile 7 back to the dispatcher:

.. code-block:: text

   415.61  593.81 v gen_tile[7].u_tile/east_token_valid (cgra_tile)
   (49 buffers through the south band)
   -72.8   slack (VIOLATED)   u_dispatch.token_back$_DFF_P_

The tiles' chain pins stand near their north edge, and the token ran down
the row's east end, 430 um west through the south band and up to the
dispatcher in the west band. The row now stands 7 um below the core's north
edge, so that the token crosses above it. That channel left one M6 gcell
edge over by a track at a bank's pin edge, where feeder nets climbed over
the bank; a 2 um strip of soft blockage along each bank's pin edge cleared
it.

.. list-table:: Cluster by the flow, after the final stage
   :header-rows: 1

   * - Layout
     - Setup WNS
     - Hold WNS
     - Overflow
     - Cells
   * - first tile views
     - +24.2 ps
     - +7.9 ps
     - 0
     - 53,722
   * - output limit, row at the north edge
     - -72.8 ps
     - +8.1 ps
     - 0
     - 56,083
   * - north channel, pin-edge strips
     - +20.4 ps
     - +7.1 ps
     - 0
     - 56,605

The worst setup paths are now the network ports (``net_wr_ready`` to the
drain's output register, +20.4 ps; ``net_rd_valid`` to the read port's
data, +22.4 ps), whose hold delay at FF (four HB1 cells on
``net_wr_ready``) costs them about 95 ps at SS.

3. Checks
=========

The project's floorplan check passed on both levels. The flat timing check
of the first cluster found five tile-crossing slacks 10.1 to 10.2 ps from
the views at SS, against 10 ps: the token hold paths from tile 0 to 1 and
from tile 6 to 7, and the reset setup into tile 7. On the last layout, with
the tile's output limit, it passed: 8,170 slacks per corner, worst 5.6 ps at
SS, 4.3 ps at TT and 3.5 ps at FF, and 480 ps of insertion from the root at
SS. The four-state, scan shift, targets and power-ratio checks were not run
on run 020.

4. Sign-off
===========

A release run of the tile at commit 5cf23a0, whose committed views were
built from commit f1d89f2 with the same flow and constraints, passed:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna,
        levels, goals, faults

A whole run of the cluster with ``--record`` on the same sources renewed
the cluster's figures in ``signoff.csv`` (the bench gained five figures)
and passed every check but one. Its check of the tile read the tile's
previous run, made before the views were committed:

.. code-block:: text

   FAIL  levels  0 of 1 items passed
         fail cgra_tile: .../tile_b/report.json says FAIL
   SIGNOFF FAIL cluster (not signed off): 28 passed; failed: levels

The sign-off figures are given in the following table.

.. list-table:: Sign-off figures, run 020
   :header-rows: 1

   * - Figure
     - Tile
     - Cluster
   * - Setup slack, func, SS / TT / FF
     - +27.7 / +56.8 / +69.4 ps
     - +20.5 / +124.8 / +182.0 ps
   * - Hold slack, func, SS / TT / FF
     - +23.7 / +14.0 / +7.9 ps
     - +23.5 / +12.9 / +7.0 ps
   * - Setup slack, shift, SS
     - +2.90 ns
     - +0.59 ns
   * - Placed cells
     - 34,889
     - 56,694 own, 249,897 logic cells with the tiles
   * - Cell area
     - 5,834.3 um2
     - 8,882.6 um2
   * - Die
     - 44.12 x 176.58 um
     - 498.04 x 284.58 um
   * - Utilization
     - 77.5%
     - 63.9%
   * - Clock latency and skew at SS
     - 269 ps, 37 ps
     - 412 ps, 33 ps (own registers)
   * - Port skew
     - 13.0 ps
     - 7.8 ps
   * - IR drop
     - 0.17%
     - 0.86%
   * - Power at TT
     - 13.1 mW (rate run)
     - 278.9 mW (workload)

The cluster's release run, started at commit 5cf23a0 after the record was
written, passed with the tile's release run of the same sources beside it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2592 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults

Both levels are therefore signed off on the layout of run 020. The rebuild
of both levels by ``make signoff`` from a clean clone was not run.
