=====================================================================
Run 032: tile reset values, benches at every FU_COUNT, release run
=====================================================================

Two one-line faults of the RTL passed every test in CI at commit c0a6f43:
the reset of ``REDUCE`` in ``cgra_tile_config`` removed, and, in
``cgra_tile``, the single output entry pushed into the output FIFO
whenever it does not go straight to the port (``out_push ||
!out_bypass`` for ``out_push && !out_bypass``), which only ``FU_COUNT`` 2
to 4 build. The RTL is unchanged. Commit 9cfc6b7 adds runs to the bench
vectors that use the tile registers' reset values, and commit f91853f
runs both benches at ``FU_COUNT`` 2, 3, 4 and 6 in CI. Run 032 is the
release run of commit f91853f. No layout was built again: the layouts are
release 2.0.1's.

1. Reset values of the tile registers
=====================================

No bench ran a tile after a reset without writing ``MODE`` first, so a
register that kept its value across the reset gave the same results.
``tile:test=reset`` and ``cluster:test=core_reset`` now end with runs
after a reset that write only ``FIRE``, ``FIRE`` and one register, or
``MODE`` and ``FIRE``, after the registers that they leave unwritten were
set away from 0 (``model/make_cases.py``, ``tile_reset`` and
``reset_value_sections``). The generator checks the results of each run
in the model before it writes them: +0.0 in every lane once a firing for
the runs without operands, and +0.0 with no flag for the chains at
``WINDOW`` 0.

The reset of each register of ``cgra_tile_config`` was removed, one at a
time, in a copy of the sources, and the sign-off command's bench check
run on the copy at both levels (``--only bench``, 1.2 GHz, seed 1). The
unchanged sources pass both benches. The results are given in the
following table.

.. list-table:: Lost resets of the tile registers
   :header-rows: 1

   * - Register
     - Tile bench
     - Cluster bench
   * - ``REDUCE`` (the fault above)
     - fails, ``test=reset``
     - fails, ``test=core_reset``
   * - ``USE_A``, ``USE_B``, ``BIAS``, ``A_REUSE``, ``B_REUSE``,
       ``SEG_LEN``, ``WINDOW``, ``K``, the unit selects
     - fails, ``test=reset``
     - fails, ``test=core_reset``
   * - ``CHAIN_FIRST``
     - passes
     - fails, ``test=core_reset``
   * - ``CHAIN_LAST``
     - passes
     - passes

With the reset of ``REDUCE`` removed, the cluster bench stops in the
first section after the reset with ``AHB transfer held beyond the wait
limit``: every tile stays in reduction mode and waits for partial sums.
``CHAIN_FIRST`` is seen only by the cluster, where tile 1 keeps tile 0's
totals with its ``MODE`` unwritten; the copy without its reset discards
them, and the section times out. ``CHAIN_LAST`` acts only in reduction
mode, which the same ``MODE`` write sets, so no run shows its reset value;
that rests on reading the specification, not on a proof.

A first form of the cluster's ``CHAIN_FIRST`` section put a BARRIER
between tile 0's run and tile 1's, and timed out on the unchanged RTL:
tile 0 is not quiet while tile 1 holds its totals' credits (interface
specification, section 6.7), so the barrier never passes it. The program
broke the specification's rule, not the RTL; the section now waits for a
NOTIFY instead, and the reference model, which does not model the quiet
rule, did not flag it.

The nine new sections move the core_reset run's later sections on by nine, and
the stall-window bad input in ``tests/cases/README.rst`` was run again:
its two stalls now fail in sections 19 and 21.

2. FU_COUNT 2, 3, 4 and 6
=========================

``scripts/fu_count_tree.py`` writes a tree with the sources and benches as
they stand in the working tree, the package's ``FU_COUNT`` changed and the
vectors that the model writes for that value. The model's ``cluster_flags`` put its
out-of-window product in lane 2, which no unit reads at ``FU_COUNT`` 2,
and stopped there; it now uses lane 1 at 2 units, and the vectors at 5 are
unchanged. CI's ``ci-fu-count`` runs the sign-off command's design and
bench checks of both levels in the trees for 2, 3, 4 and 6: all pass
(design 14 of 14, tile bench 10 of 10, cluster bench 16 of 16 at each
value; about 4.5 minutes on this machine).

With ``||`` for ``&&`` in the single entry's push at ``FU_COUNT`` 2
(``fault-fu-count``), all 12 runs of the locked cluster bench fail on the
RTL's output-credit assertion (``cgra_fire_control.sv:455``), and so do the
tile bench's runs. Built again in the same simulator with assertions off,
all 12 cluster runs still end ``BENCH FAIL`` at the ports, for example:

.. code-block:: text

   workload: ERROR 50118.3 ns cycle 60094 section 0: section timed out: 0 beats outstanding, DONE_COUNT 0 of 1, 0 load beats left
   idle:     ERROR 10483.3 ns cycle 12570 section 0: AHB transfer held beyond the wait limit

Coverage, mutants, synthesis and layout stay at ``FU_COUNT`` 5, so the
sign-off command's mutant draw never reaches code that only 2 to 4 units
build.

3. Release run
==============

The release run is ``make signoff`` in a clean clone of commit f91853f,
beside the locked limits, with an empty home folder and ``build/`` a link
to an empty folder, on this machine (15 cores, 47 GB). It ran from 07:37
to 10:17 UTC (160 minutes, against 86 for run 031), with CI of the same
commit niced beside its build and first phase and nothing else beside its
second phase, and ended with exit 0. Its layouts equal release 2.0.1's
byte for byte (``sha256sum -c runs/release-2.0.1.sha256`` in the clone).
The verdicts were the following:

.. code-block:: text

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS tile_1333: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_1333: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bench, coverage, mutants and gate-level checks ran on the new
vectors. At 1.2 GHz the tile's coverage is 548 of 548 lines and 247 of
251 branches, the cluster's 1,202 of 1,202 and 547 of 553; the mutant
draws catch 30 of 30 and 19 of 20 (tile) and 30 of 30 and 15 of 20
(cluster), with the survivors of run 031 and no new one. The own checks
passed with run 031's figures (flat timing worst 5.7 ps at SS, power
ratio 12.4% and 12.3%, scan shift, floorplan, chain pins, targets, hold
cells, four-state), and each planted fault failed its check.

4. CI
=====

``.ci/run`` from a clean clone of commit f91853f with an empty home folder
passed (exit 0) in 50 minutes 38 seconds, niced beside the release run's
build and first phase. ``ci-fu-count`` passed at 2, 3, 4 and 6, and
``fault-fu-count`` failed its bench on the planted fault, as it must.

5. Not run or not met
=====================

``CHAIN_LAST``'s reset value is seen by no bench (section 1). Coverage and
mutants run at ``FU_COUNT`` 5 only, so no mutant is drawn in code that
only 2 to 4 units build; the one fault planted there is that of section 2. The
lost-reset probe of section 1 was run by hand on copies of the sources
and is not a CI target. The tile bench does not see ``CHAIN_FIRST``'s
reset value, which the cluster bench does.
