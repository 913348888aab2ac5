=======================================================
Run 028: a release run of both grades that did not end
=======================================================

Run 028 is a plain ``make signoff`` (no ``-j``, no thread settings) in a
clean clone of commit a9383cc, beside the locked limits, with an empty home
folder and ``build/`` a link to an empty folder, on this machine (15 cores,
48 GB). It started at 04:07. It built both levels from RTL and the views in
about 21 minutes, and the sign-off command judged both tiles under
``--release``. The parallel target then started the power ratio and flat
timing checks of both grades in all three job slots, and the clusters'
runs waited behind them. The cluster's run had started only at 05:56, and the run was stopped at 06:06, so that the session could end between runs. Release 2.0 is therefore not recorded
by this run. The sign-off target now runs in two phases (commit 6c624b5),
and a release run of the commit after it is the next step. CI ran niced
beside it from 04:07 for 58 minutes (section 4).

1. Layout
=========

The final DEF, netlist and SPEF of both levels equal those of run 027 byte
for byte, and their sums are in ``runs/028-layout.sha256``. The tile's
LEF equals release 1.1's but for its header lines.

2. Sign-off
===========

The verdicts were the following:

.. code-block:: text

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS tile_1333: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   (cluster and cluster_1333: not run before the stop)

The main figures are given beside release 1.1's (run 026, and run 021 for
the corners) in the following table. The tiles' figures are this run's;
the clusters' are those of run 027's sign-off runs of the same layout,
byte for byte.

.. list-table:: Release 1.1 against release 2.0
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.1, 1.2 GHz
     - Release 2.0, 1.2 GHz
     - Release 2.0, 1.333 GHz
   * - Tile setup, func, SS / TT / FF
     - +27.7 / +56.8 / +69.4 ps
     - +40.7 / +83.3 / +99.0 ps
     - +22.0 / +55.9 / +68.7 ps
   * - Tile hold, func, SS / TT / FF
     - +23.7 / +14.0 / +7.9 ps
     - +21.3 / +10.7 / +7.1 ps
     - +21.3 / +10.7 / +7.1 ps
   * - Tile shift: setup at SS, hold at FF
     - +2,901 ps, +7.9 ps
     - +2,898 ps, +7.1 ps
     - +2,898 ps, +7.1 ps
   * - Cluster setup, func, SS / TT / FF
     - +20.5 / +124.8 / +182.0 ps
     - +115.9 / +189.3 / +229.8 ps
     - +32.6 / +106.0 / +146.5 ps
   * - Cluster hold, func, SS / TT / FF
     - +23.5 / +12.9 / +7.0 ps
     - +25.1 / +14.3 / +8.7 ps
     - +25.1 / +14.3 / +8.7 ps
   * - Cluster shift: setup at SS, hold at FF
     - +593.9 ps, +7.0 ps
     - +593.4 ps, +8.7 ps
     - +510.1 ps, +8.7 ps
   * - Hold cells of the tile: scan, port input, output, data
     - 4,411, 566, 0, 335 (5,312)
     - 458, 607, 46, 457 (1,568)
     - the same layout
   * - Hold cells of the top: scan, port input, output, data
     - 3,723, 148, 0, 3,613 (7,484)
     - 485, 84, 0, 4,259 (4,828)
     - the same layout
   * - SLVT share: tile, top, top with tiles
     - 6.6%, 2.3%, 5.9%
     - 7.5%, 5.1%, 7.1%
     - the same layout
   * - Placed cells: tile, top, all
     - 34,889, 56,694, 335,806
     - 31,237, 52,998, 302,894
     - the same layout
   * - Cell area: tile, top
     - 5,834.3, 8,882.6 um2
     - 5,609.2, 8,712.8 um2
     - the same layout
   * - Power on the workload (TT): tile, cluster
     - 13.1, 278.9 mW
     - 13.1, 280.6 mW
     - 14.6, 301.3 mW
   * - Static IR drop: tile, top
     - 0.17%, 0.86%
     - 0.15%, 0.59%
     - 0.17%, 0.66%
   * - Insertion at SS: tile mean, top mean
     - 269 ps, 480 ps to the tiles' registers
     - 265 ps, 410 ps
     - the same layout
   * - Skew at SS: tile, top; port skew: tile, top
     - 37, 13 ps; 13.0, 7.8 ps
     - 33, 30 ps; 15.8, 14.6 ps
     - the same layout

The tile's scan-path hold cells fell by 89.6% and the top's by 87.0%. The
top's data hold cells rose by 646, and its static IR drop fell from 0.86%
to 0.59%; neither change was analysed further.

The 1.333 GHz cluster was also judged by hand, with the command line of
the sign-off target, on run 027's build of the same layout (byte for byte),
from 05:27, beside the release run: ``signoff run signoff/cluster_1333.toml
--release -j 5 --out build/signoff/cluster_1333_release``. It is not part
of a plain ``make signoff`` and records no release.

.. code-block:: text

   PASS lock, size, structure, design, crossings, equiv, bench, rtl, placement,
        coverage, grid, gatesim, power, lvs, parasitics, electrical, slack,
        corners, macros, exceptions, clocks, constrained, sdc, ir
        (24 groups, no item failed, by 06:24)
   not ended at the stop: drc (44 of 290 windows written), mutants, routing,
        levels, goals, record

The DRC deck, the mutants and the level check of both clusters under
``--release`` therefore remain to be seen in a release run.

3. Own checks
=============

Every own check of the target ran, at both grades where its figure depends
on the period:

.. code-block:: text

   PASS flat_timing cluster (1.333 GHz): ss: 8170 slacks, worst 5.2 ps (control), 0 over 10;
        tt: worst 3.3 ps; ff: worst 2.7 ps; views' median clock-to-output 386.5 / 282.8 / 222.9 ps
   PASS power_ratio cluster (1.333 GHz): idle 18.55 mW, full load 153.17 mW, ratio 12.1% (at most 15%)
   PASS power_ratio cluster (1.2 GHz): idle 16.83 mW, full load 137.88 mW, ratio 12.2% (at most 15%)
   PASS flat_timing cluster (1.2 GHz): the same worst slacks
   bad inputs: flat timing (shifted arc), chain pins and hold cells failed as they must

Every own check of the target ended before the stop, and all passed:
floorplan on the final layouts (19 and 23 items), four-state runs of both
levels, scan shift through every chain of both netlists, chain pins,
targets (SLVT 7.5% in the tile, 5.1% in the top, 7.1% with the tiles; tile
insertion 305 ps and skew 33 ps at SS) and hold cells (scan path 458 in the
tile and 485 in the top). The only failing targets in the log are the two
sign-off runs that the stop ended (exit 143).

4. CI
=====

``.ci/run`` in a clean clone of commit a9383cc with an empty home folder,
niced beside the release run, passed (exit 0) in 58 minutes 34 seconds.
It ran the benches of both levels at both periods, the tile's and the
cluster's mutants, both levels through routing, equivalence, the early
sign-off, the floorplan, chain-pin and hold-cell checks and their bad
inputs. A second run from a clean clone of commit 048e3e1, with the
two-phase sign-off target, on the machine alone, passed (exit 0) in 42
minutes 2 seconds.

5. Not checked
==============

The DRC deck ran on a sample of windows drawn by its seed, and the other
windows were not checked. The SRAMs are black boxes in DRC and LVS. The
equivalence and RTL checks hold ``scan_en`` at 0. Power leaves glitches
out, and SRAM power and timing are estimates from typical-only views. The
watchdog's extra bench counts for the mutants but not at a release.
