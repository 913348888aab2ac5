==============================================
Run 021: both levels rebuilt from clean clones
==============================================

Run 021 is two runs of ``make signoff``, each in a fresh clone with an empty
home folder and an empty build folder, with the command
``make -j2 signoff PNR_THREADS=8 SYNTH_THREADS=4``. The first was made at
commit 59b4ec4, whose sources equal those of run 020. The second was made at
commit 394c066, after a flow change that moves no cell or wire and after
the misuse stalls were added to the cluster's ``core_reset`` run. Both
rebuilt the tile and the cluster from RTL, signed off both levels under
``--release`` and ran every own check.

1. First clone, commit 59b4ec4
==============================

Synthesis to GDS and the views took 2 minutes for the tile and 5 for the
cluster. Most of the run is sign-off and the own checks, as the following
table shows.

.. list-table:: First clone, wall time by phase
   :header-rows: 1

   * - Phase
     - Minutes
   * - Tile, synthesis to views
     - 2
   * - Cluster, synthesis to views
     - 5
   * - Tile sign-off
     - 7
   * - Cluster sign-off
     - 28
   * - Own checks (power ratio 31 of them)
     - 32
   * - Whole run
     - 74, peak memory 18.6 GB

The flow's final reports equal run 020's rows of ``runs.csv`` to the last
digit (tile: setup +27.1 ps, hold +8.3 ps, 34,888 cells; cluster: +20.4 ps,
+7.1 ps, 56,605 cells), and so do sign-off's figures:

.. code-block:: text

   figures: ... setup_slack_ns=0.027664 hold_slack_ns=0.007882 ...
   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros,
        antenna, levels, goals, faults
   PASS  drc          3 of 3 items passed, 1666 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen,
        antenna, rebuilt, faults

The clone stood in a scratch folder without the locked limits of the
specification beside it, so the lock check had nothing to compare and
reported N/A. ``signoff lock`` in the working checkout gave LOCK PASS, and
the second clone stood beside the limits. The own checks all passed, and
both bad inputs failed as they must:

.. code-block:: text

   PASS floorplan tile: 19 of 19 items met
   PASS floorplan cluster: 23 of 23 items met
   PASS chain_pins cluster: 5 of 5 items
   PASS flat_timing cluster: ... ss: 8170 slacks, worst 5.6 ps (control),
        0 over 10; ... tt: 8170 slacks, worst 4.3 ps (south) ...
   PASS power_ratio cluster: at TT with extracted parasitics: idle 15.36 mW,
        full load 136.18 mW (+test=full_load), ratio 11.3% (at most 15%)
   FAIL chain_pins cluster: 3 of 5 items; failed: abstract_twins, abutments
   ss over 10 ps: gen_tile[3].u_tile/east_psum_valid hold 259.6 against
        245.3 ps flat

The last two lines are the bad inputs: a tile abstract with one chain pin
moved by one M4 track, and a slow timing model with one arc 15 ps late.

2. Flow change
==============

The unit and control fences are removed after the first placement, so the
fence claims that later stages made found no fence and did nothing. They
were taken out, and the ECO now counts the nets left without wires for the
router, where it printed "0 nets to route again" after adding 602 hold
buffers (it now prints 1,246). A build of commit 3d8d097 gave final DEF,
netlist and SPEF files of both levels byte-identical to those of the first
clone, and the tile's committed views changed only in their header line
(commit a18a170).

3. Second clone, commit 394c066
===============================

The second clone stood beside the locked limits, so the lock check compared
them and both levels passed every check that applies. The run took 74
minutes (peak memory 18.6 GB), with the same phases as the first.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna,
        levels, goals, faults
   PASS  gatesim      24 of 24 items passed, 321 s
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults
   PASS power_ratio cluster: at TT with extracted parasitics: idle 15.36 mW,
        full load 136.18 mW (+test=full_load), ratio 11.3% (at most 15%);
        reduction workload 112.32 mW (13.7% idle to it)

Its final DEF, netlist and SPEF files of both levels are byte-identical to
those of the first clone. The GDS files differ only in their time stamps,
and a layout comparison (``strmcmp``) found them equal. Every sign-off
figure of both levels is the same but the RTL simulation time, which rose
from 5.2 to 6.1 s on the cluster with the longer ``core_reset`` run. The
bench, coverage, mutant and gate-level checks therefore ran the misuse
stalls on RTL, and the gate-level check on the synthesized and the routed
netlists. The placement pictures drawn by this build equal the committed
ones byte for byte.

Commit 394c066 is release 1.0. Both levels were signed off with margin at
every corner, as the following table shows.

.. list-table:: Release 1.0, sign-off figures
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
   * - Port skew at SS
     - 13.0 ps
     - 7.8 ps
   * - IR drop
     - 0.17%
     - 0.86%
   * - Placed cells
     - 34,889
     - 56,694 own, 335,806 with the tiles

The margins that remain are those of run 020. Setup is held by the tile's
lockup latches to ``scan_out`` and the cluster's network ports, hold at FF
by the repair margin of 6 ps, which flat timing of the cluster needs.

4. Not run
==========

The cluster's DRC ran on 290 of the die's 1,450 windows, as the sign-off
command chooses. Run 020's own build folder was gone when run 021 was
made, so the layouts were compared with run 020 by their figures, not
file by file.
