=====================================
Run 018: the barrier token after RUN
=====================================

A tile armed by ``FIRE`` holds the barrier token until its count is
reached, so the order FIRE, LOAD, BARRIER, RUN deadlocked at the BARRIER.
Commit 9a28553 makes the dispatcher send the token only if a RUN has started
since the previous BARRIER. The ``ordering`` run gained that order, and it
timed out on the previous dispatcher (section 6, ``DONE_COUNT 6 of 7``).
Only the cluster's own logic changed, so the tile kept the layout of run
014, and the cluster was built again from synthesis.

1. Layout
=========

The flow's timer gave the following figures after the final stage.

.. list-table:: Cluster layout, runs 017 and 018
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - Setup WNS at SS
     - +55.5 ps
     - +50.5 ps
   * - Hold WNS
     - +5.6 ps
     - +6.1 ps
   * - Cells
     - 56,038
     - 55,059
   * - Cell area
     - 8,999.5 um2
     - 8,601.6 um2
   * - Router DRC and overflow
     - 0 and 0
     - 0 and 0

The project's own checks all passed on this layout: floorplan (23 of 23
items), four-state and scan shift simulation at both levels, flat timing
(worst difference 9.9 ps at SS and 5.8 ps at FF, none over 10 ps, clock
insertion 455 ps), targets and the power ratio (14.8%).

2. Sign-off
===========

A whole run with ``--record`` on commit de1e9cd passed 28 checks. It failed
only the pending list, which still named the port-skew miss that run 016
had cleared:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/port_skew/func/SS/core_clk: nothing fails under the
         pending row cluster:clocks:port_skew/func/SS/core_clk: remove the row
   SIGNOFF FAIL cluster (not signed off): 28 passed; failed: clocks

.. list-table:: Cluster sign-off figures, run 018
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +41.9 ps (``net_rd_valid`` at SS)
   * - Hold slack, worst mode and corner
     - +6.2 ps (``ahb_haddr[5]`` at FF)
   * - Port skew at SS
     - 5.6 ps (limit 41.7 ps)
   * - IR drop
     - 0.83% on VSS (limit 1.4%)
   * - Power on the workload
     - 267.9 mW at TT

With the row removed (commit bcbe21e), the record renewed (commit a794fb7)
and the cluster runs strengthened against surviving mutants (commit
dad79cf), a release run of the cluster at commit a794fb7 passed on the same
layout:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults

The tile's release run on the unchanged tile layout gave:

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, goals, faults

``make signoff`` from a clean clone at commit 0180f5a rebuilt both levels
in 59 minutes. The cluster's DEF was byte for byte equal to this run's, both
levels gave SIGNOFF PASS again, and the project's own checks passed
(power ratio 14.8%, flat timing worst difference 9.9 ps).
