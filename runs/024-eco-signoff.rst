===============================================
Run 024: sign-off of the watchdog ECO's layout
===============================================

Run 024 judges the watchdog ECO of run 023 with its own sign-off
configuration, ``cluster-eco``, and the project's own checks, in the build
folder of release 1.0's clean-clone build (run 021) with ``make eco`` added.
The commits are named with each step below.

1. First sign-off run
=====================

The layout of run 023, with the 61 removed cells named in the frozen
table (commit fe6fc28), was judged with ``--release``. Every check but two
passed, frozen and DRC among them. The failures were the following lines:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 453 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
           ahb_hready, ahb_hresetn, ahb_hsel, ahb_htrans[1]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cluster-eco

The copied cones had taken these four inputs straight from their port
nets, beside the port buffers that release 1.0 places on every input. The
ECO stage now joins a new load of an input port to the net behind its port
buffer (commit 96592b8 in ``flow/eco_cluster.tcl``). The record error
needs a row of figures, which a run with ``--record`` writes.

2. ECO layout again
===================

``make eco`` was run again with the fix, from the sources of commit
96592b8. The figures are given in the
following table, beside run 023's.

.. list-table:: ECO layout, runs 023 and 024
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024
   * - Cells added, removed
     - 682, 61
     - 683, 61
   * - Nets rerouted
     - 1,028
     - 1,028
   * - Setup at SS, ``core_clk`` (release 1.0: 20.4 ps)
     - 19.4 ps
     - 19.3 ps
   * - Hold at FF, ``core_clk`` (release 1.0: 7.1 ps)
     - 6.2 ps
     - 6.6 ps
   * - Hold at FF, ``ahb_hclk`` (release 1.0: 9.3 ps)
     - 9.3 ps
     - 9.7 ps
   * - Insertion of the new ``core_clk`` flops, worst skew to their
       neighbours
     - 383 to 439 ps, 55.2 ps
     - 384 to 439 ps, 51.4 ps
   * - Router DRC
     - 0
     - 0

The removed cells are the same 61. The routed netlist was proved equal to
the patched RTL again.

3. Sign-off
===========

A run with ``--record`` on the bench, size, placement, routing, power,
slack and constraint checks wrote the configuration's figures into
``runs/signoff.csv`` (commit 87cf36d). The run with ``--release`` on the
layout of section 2 then passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 61 changes
           note: clock_tree: frozen.except allows 98 changes
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 2908 s
           note: the deck ran on 290 of the die's 1450 windows
   PASS  goals        6 of 6 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS cluster-eco: 31 passed; not applicable: antenna, rebuilt, faults

Its figures: setup slack 21.0 ps and hold slack 6.3 ps, 57,316 placed
cells, 683 cells added, 0 moved, 61 removed and 1,140 nets rerouted by its
count (the ECO stage counts 1,028, without the nets whose wires only the
router changed), IR drop 0.86%, port skew 7.9 ps and 279.1 mW on the
workload. The equivalence and RTL checks hold ``scan_en`` at 0, and the
SRAMs are black boxes in DRC and LVS, as for release 1.0.

4. Own checks on the ECO layout
===============================

The project's own checks were run on the ECO layout of run 024 with
``CHECK_LAYOUT=cluster-eco``, as ``scripts/eco_checks.mk`` runs them:

.. code-block:: text

   PASS chain_pins cluster-eco: 5 of 5 items
   FAIL floorplan cluster-eco: 22 of 23 items met; missed: chain_cover
   PASS flat_timing cluster-eco: ... ss: 8170 slacks, worst 5.6 ps (control),
        0 over 10; tt: worst 4.3 ps; ff: worst 3.5 ps
   PASS power_ratio cluster-eco: at TT with extracted parasitics: idle 15.51 mW,
        full load 136.35 mW (+test=full_load), ratio 11.4% (at most 15%)

The floorplan check misses ``chain_cover``, because the 98 new registers
are plain flops off the scan chains. It stands in ``signoff/pending``.
Flat timing of the tile boundary is unchanged, since the ECO touches no
tile-crossing path. The power ratio was measured with the patched bench's
idle and full-load runs, in which the watchdog is clocked. Release 1.0
measured 15.36 and 136.18 mW (11.3%), so the watchdog adds 0.15 mW idle.

``make check-release-1.0`` compares release 1.0's final DEF, netlist and
SPEF of the build with ``runs/release-1.0.sha256``. It passed on the build
of run 021, and a sum file with one changed digit failed it, as a bad
input must (``build/tile/final.def: FAILED``, exit 1).

5. CI
=====

``.ci/run`` passed (exit 0) in a clean clone of commit 005560f with an
empty home folder, in 24 minutes. It ran ``ci-eco``: the patches applied,
the ECO through routing, its proof (EQUIVALENT) and the patched bench with
its mutants (746 s). That run used the ECO stage before the port-buffer
fix of section 1. It passed again in a clean clone of commit 87cf36d, with
the fix, in 24 minutes.

6. Not run
==========

No ``make signoff`` from a clean clone has been run with the ECO, so
release 1.1 is not recorded. Its configuration was judged on a build
folder that already held release 1.0, not rebuilt in the same run. The
scan stitching of the new registers was not attempted.
