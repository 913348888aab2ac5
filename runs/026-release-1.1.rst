==========================================
Run 026: release 1.1 from a clean clone
==========================================

Run 026 is a plain ``make signoff`` (no ``-j``, no thread settings) in a
clean clone of commit 55b17e3, beside the locked limits.
The home folder was new and empty, and ``build/`` was a link to an empty
folder. The run took 127 minutes 25 seconds (``time``, real) and ended with
exit 0. It built both levels from RTL, the views and the watchdog ECO. The
sign-off command then judged the tile, release 1.0's cluster and the ECO
under ``--release``, beside every own check. The parallel sign-off target
ran three jobs at a time. CI ran niced beside it from 18:46 to 19:12
(section 4). The time holds for this machine (15 cores, 48 GB) with CI
beside it; no run was timed on the machine alone.

1. First try
============

The first try, a clean clone of commit fdaf697, stopped after the tile's
run had passed and while the cluster's ran. The parallel target had started
the ECO, and its record asked for ``build/eco/changes.txt`` before the rule
that writes it had run:

.. code-block:: text

   make[2]: *** No rule to make target 'build/eco/changes.txt', needed by 'build/eco/report.txt'.  Stop.
   make[1]: *** [eco/eco.mk:56: eco] Error 2

Runs before it had built the ECO one job at a time, which hid the missing
rule. Commit 55b17e3 gives the summary a rule. That try was stopped, and
its figures are not used.

2. Sign-off
===========

The last lines of the three runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   PASS  drc          3 of 3 items passed, 3071 s
           note: the deck ran on 290 of the die's 1450 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  frozen       7 of 7 items passed, 290 s
           note: placement: frozen.except allows 61 changes
           note: clock_tree: frozen.except allows 98 changes
   PASS  electrical   13 of 13 items passed, 483 s
   PASS  slack        42 of 42 items passed, 487 s
   PASS  drc          3 of 3 items passed, 2757 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults

The main figures of each run (``build/signoff/NAME/report.json``) are given
in the following table.

.. list-table:: Sign-off figures of run 026
   :header-rows: 1

   * - Figure
     - Tile
     - Cluster (release 1.0)
     - Watchdog ECO
   * - Setup slack, hold slack
     - +27.7 ps, +7.9 ps
     - +20.5 ps, +7.0 ps
     - +21.3 ps, +6.6 ps
   * - Shift mode: setup at SS, hold at FF
     - +2,901 ps, +7.9 ps
     - +593.9 ps, +7.0 ps
     - +592.2 ps, +6.6 ps
   * - Power on the workload
     - 13.1 mW
     - 278.9 mW
     - 279.1 mW
   * - Static IR drop, port skew
     - 0.17%, 13.0 ps
     - 0.86%, 7.8 ps
     - 0.86%, 7.9 ps
   * - Cell area, placed cells
     - 5,834.3 um2, 34,889
     - 8,882.6 um2, 56,694
     - 8,963.4 um2, 57,347
   * - Cells added, moved, removed; nets rerouted (goals 920, 0, 1,840)
     -
     -
     - 714, 0, 61; 1,218

3. Own checks and byte comparisons
==================================

Every own check of the target passed:

.. code-block:: text

   PASS floorplan tile: 19 of 19 items met
   PASS floorplan cluster: 23 of 23 items met
   PASS four_state tile / PASS four_state cluster
   PASS scan_shift tile / PASS scan_shift cluster
   PASS chain_pins cluster: 5 of 5 items
   PASS targets tile / PASS targets cluster
   PASS flat_timing cluster: ... ss: 8170 slacks, worst 5.6 ps (control), 0 over 10
   PASS power_ratio cluster: ... idle 15.36 mW, full load 136.18 mW, ratio 11.3%
   PASS flat_timing cluster-eco: ... ss: 8170 slacks, worst 5.6 ps (control), 0 over 10
   PASS floorplan cluster-eco: 23 of 23 items met
   PASS chain_pins cluster-eco: 5 of 5 items
   PASS scan_shift cluster-eco: chain 0: 20257 flops, 303 samples, 0 wrong, ...
   PASS power_ratio cluster-eco: ... idle 15.52 mW, full load 136.36 mW, ratio 11.4%

The bad input of the chain-pin check failed as it must
(``FAIL chain_pins cluster: 3 of 5 items; failed: abstract_twins,
abutments``, a fault target that requires exit 1). ``check-release-1.0``
found release 1.0's final DEF, netlist and SPEF of both levels equal to
``runs/release-1.0.sha256`` (six files OK). The ECO's final DEF, netlist
and SPEF equal those of run 025, byte for byte. Their sums are in
``runs/release-1.1-eco.sha256``, written by ``sha256sum`` in the clone's
folder, so that ``sha256sum -c runs/release-1.1-eco.sha256`` compares a
later build.

4. CI
=====

``.ci/run`` passed (exit 0) in a clean clone of commit 55b17e3 with an
empty home folder in 26 minutes 22 seconds. It ran niced beside this run's
cluster and ECO sign-off runs.

5. Not run
==========

No plain ``make signoff`` was timed on the machine alone. The DRC deck
ran on 290 of the cluster's 1,450 windows in each cluster run, as for
release 1.0.
