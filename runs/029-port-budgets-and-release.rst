================================================================
Run 029: port budgets as sign-off reads them, and a release run
================================================================

Run 029 lays both levels out again at 750 ps with the layout tool reading
the port budgets as sign-off's timer does (commits a50b753 and d7da1d7,
views of commit 0bd73e4), and starts a release run of it. The release run
is a plain ``make signoff`` in a clean clone of commit 0bd73e4, beside the
locked limits, with an empty home folder and ``build/`` a link to an empty
folder, on this machine (15 cores, 48 GB). It ran from 11:00 to 12:36 and
ended with exit 2: the tile at 1.2 GHz gave SIGNOFF PASS under
``--release``, and the tile at 1.333 GHz failed the sign-off command's
``record`` check alone, because its setup slack had improved by more than
the check's 15 ps band over the figure recorded from run 027. The first
phase's failure stopped the second, so the clusters' runs did not start.
Release 2.0 is therefore not recorded by this run.

1. Cause and fix
================

The layout tool read port budgets apart from sign-off's timer in two ways
(``tools/README.rst``, section 4): every output with the reference
register's early clock arrival and reconvergence credit (25 to 39 ps tighter
on run 027's tile), and, with both corners loaded, another reference
register (9.4 ps apart on the cluster's network ports, found in this run).
A hook before each repair sets the port delays again, and each level's
final stage now compares the two timers on every port
(``scripts/port_gap.py``, within 7 ps; ``fault-port-gap`` plants a 20 ps
gap, which failed as it must). Three intermediate layouts were made on the
way; their figures are not recorded here, except as the flow's comments
state them:

- with the output hook alone, the cluster's network ports read 9.3 to
  9.4 ps apart both ways (inputs tighter, outputs looser), which gave the
  reference-register part of the hook;
- with soft pin strips and with hard ones, the cluster's global route left
  one gcell edge one track over (capacity 10, usage 11) at the pin edge of
  scratchpad slice 2's bank 0, where nets of the network drain cross the
  bank on M6; a second full route left the same edge, and the detailed
  router routed that layout with no violation in 20 s. The flow now allows
  one such edge and stops the detailed route on any violation. The final
  layouts have no overflow.

2. Layout
=========

The final DEF, netlist and SPEF of both levels of the release run equal
those of the working build byte for byte (``runs/release-2.0.sha256``).
The tile's LEF equals release 1.1's but for its header. Figures of the
final stage, sign-off's timer at SS and FF, 750 ps:

.. list-table:: Run 027 against run 029
   :header-rows: 1

   * - Figure
     - Run 027
     - Run 029
   * - Tile setup at SS, hold at FF
     - +18.8 ps, +7.3 ps
     - +35.3 ps, +7.3 ps
   * - Tile cells, area
     - 31,236, 5,609.1 um2
     - 31,137, 5,609.8 um2
   * - Cluster's own setup at SS, hold at FF
     - +34.8 ps, +8.9 ps
     - +27.9 ps, +7.0 ps
   * - Cluster's own cells, area
     - 52,909, 8,708.9 um2
     - 51,014, 8,679.1 um2
   * - Layout tool less sign-off's timer, tile ports
     - outputs 25 to 39 ps tighter (run 027, by hand)
     - -1.9 to +2.0 ps (setup SS), -1.3 to +1.3 ps (hold FF)
   * - Layout tool less sign-off's timer, cluster ports
     - not measured
     - -6.0 to +0.8 ps (setup SS), -5.9 to +0.8 ps (hold FF)

3. Sign-off
===========

The verdicts were the following (excerpt of the run's log):

.. code-block:: text

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   FAIL  record       14 of 15 items passed, 0 s
           fail setup_slack_ns: 0.037336, recorded as 0.022005 (within 0.015)
   SIGNOFF FAIL tile_1333 (not signed off): 28 passed; failed: record; not applicable: frozen, macros, antenna, levels, faults
   (cluster and cluster_1333: not started, phase two stopped)

Tile figures of the sign-off command: setup +50.7 ps at 833.3 ps and
+37.3 ps at 750 ps, hold +7.2 ps, power 13.2 mW and 14.7 mW on the workload,
cell area 5,609.8 um2. The own checks that ran passed: the idle-to-full
power ratio at 1.2 GHz (12.3%, 16.99 / 138.50 mW) and at 1.333 GHz (12.2%,
18.72 / 153.85 mW), flat timing at 1.333 GHz (worst 5.1 / 3.3 / 2.6 ps at
SS / TT / FF, insertion 470 ps at SS), and the port comparison of both
levels. Flat timing at 1.2 GHz, its bad input and every check of the second
phase did not run.

After the run, the 1.333 GHz tile was run again with ``--record`` on the
same layout to record its new figures (the command refuses ``--record``
with ``--release``, since releases compare with the record).

4. State
========

- CI (``.ci/run``, clean clone of 0bd73e4, empty home folder, niced beside
  the release run) passed in 42 minutes.
- The record run of the 1.333 GHz tile (``signoff run
  signoff/tile_1333.toml --record`` on the working build, byte for byte the
  release run's layout, 14:38 to 14:51) ended ``SIGNOFF PASS tile_1333: 28
  passed; not applicable: ..., record`` and wrote setup +37.3 ps, hold
  +7.2 ps, power 14.67 mW and cell area 5,609.8 um2 into
  ``runs/signoff.csv``.
- Not done: the clusters' sign-off runs on this layout, at either grade.
  The cluster's setup at SS by the flow's sign-off timer is +27.9 ps at
  750 ps, so the 1.333 GHz cluster's recorded +32.6 ps lies within the
  record band, but no run has judged it.
- The sign-off target stops the second phase when a first-phase check fails
  (listed as a weakness after run 028), which cost the clusters' runs here.
