====================================================
Run 025: the ECO's new registers on the scan chains
====================================================

Run 025 is ``make eco`` at commit 4d77209 on a build folder in which
``make`` had rebuilt release 1.0 from its RTL, on a machine that held no
earlier build. That rebuild gave release 1.0's final DEF, netlist and SPEF
of both levels byte for byte (``sha256sum -c runs/release-1.0.sha256``,
six files OK) in 10 minutes. The ECO's 98 new registers, plain flops off
the chains in runs 023 and 024, are now scan flops in chains of their
clocks.

1. Scan stitching in the ECO stage
==================================

The ECO stage (``flow/eco_cluster.tcl``, section "Scan chains") does the
following.

* Each new register is created as its plain flop's scan twin, the same
  pairs of cells as release 1.0's flow uses.
* The registers of one clock, traced from the clock pin through buffers,
  inverters and clock gates to the port, go in as one run, ordered nearest
  neighbour first from the run's west end.
* The run replaces the link between two adjacent flops of the cluster's
  own part of a chain of that clock, as release 1.0's chain record lists
  them, that it lengthens least. The run takes the net that fed the second
  flop's scan input, with any hold buffer of release 1.0 on it, and the
  last new register feeds the second flop. Tile runs and chain ends do not
  change.
* Each new scan enable pin joins the enable net of the nearest scan flop of
  release 1.0, at most four to a net.
* The stage writes the chain record again, release 1.0's with the new
  rows, to ``build/eco/cluster/scan_chains.tsv``.

The runs went in as given in the following table.

.. list-table:: New registers in the chains
   :header-rows: 1

   * - Clock
     - Registers
     - Chain
     - Link replaced
     - Chain longer by
   * - ``core_clk``
     - 48
     - 3
     - ``u_cmd_queue.read_binary[2]`` to ``u_cmd_queue.command[31]``
     - 22.7 um
   * - ``ahb_hclk``
     - 50
     - 4
     - ``u_cmd_queue.ahb_request`` to ``u_cmd_queue.storage[6][31]``
     - 15.4 um

2. Setup of the scan twins
==========================

The first stage run with the twins, with no other change, timed core_clk
setup at SS at -27.2 ps. The worst path ran from
``u_watchdog.wait_count[2]`` through the watchdog's limit comparator to
``u_watchdog.stall_request``. Two causes were read from the path:

* The twin's clock-to-output delay is 68 ps on that flop, and the added scan
  input load on its output took a slew buffer.
* The capture flop had joined ``clknet_leaf_21_core_clk``, a net that
  clocks registers and also feeds a further leaf buffer. Its registers see
  the edge at about 384 ps, where the leaves around see 430 to 441 ps, so
  the path lost 46 ps of skew.

Two changes went into the next run. A new register now joins only a true
leaf, a net that feeds no further clock buffer. The stage also repairs setup
on its own cells (``repair_timing -setup`` with the cluster's 10 ps margin,
with every cell and net of release 1.0 held). That repair resized 56 new
cells and removed one buffer. The stage's hold repair now may buffer the
chain's entry pin, whose net is release 1.0's. It inserted 10 hold buffers
on scan inputs.

3. Figures
==========

The figures of run 025 are given beside those of run 024 in the following
table. The stage timer is the sign-off timer, one corner a session. The
sign-off figures come from the configuration's run of section 4.

.. list-table:: ECO layout, runs 024 and 025
   :header-rows: 1

   * - Figure
     - Run 024
     - Run 025
   * - Cells added (goal 920), of them repair buffers
     - 683
     - 714, 106
   * - Cells removed, moved
     - 61, 0
     - 61, 0
   * - Nets rerouted, by the stage and by sign-off (goal 1,840)
     - 1,028 and 1,140
     - 1,091 and 1,218
   * - Setup at SS, ``core_clk``, stage timer (release 1.0: 20.4 ps)
     - 19.3 ps
     - 19.3 ps
   * - Hold at FF, ``core_clk`` and ``ahb_hclk``, stage timer (release 1.0:
       7.1 and 9.3 ps)
     - 6.6 and 9.7 ps
     - 6.9 and 9.0 ps
   * - Insertion of the new ``core_clk`` flops at SS, worst skew to their
       neighbours
     - 384 to 439 ps, 51.4 ps
     - 425 to 437 ps, 13.8 ps
   * - Insertion of the new ``ahb_hclk`` flops at SS, worst skew
     - 105 to 108 ps, 3.1 ps
     - 105 to 108 ps, 2.9 ps
   * - Sign-off setup and hold slack
     - 21.0 and 6.3 ps
     - 21.3 and 6.6 ps
   * - Sign-off shift-mode slack, setup and hold at SS, hold at FF
     -
     - 592.2, 22.3 and 6.6 ps
   * - Cell area, power on the workload
     - 8,954.0 um2, 279.1 mW
     - 8,963.5 um2, 279.1 mW
   * - Router DRC
     - 0
     - 0

The routed netlist was proved equal to the patched RTL again (EQUIVALENT,
with ``scan_en`` held at 0, as for release 1.0).

4. Checks
=========

The project's own checks on the ECO layout, as ``scripts/eco_checks.mk``
runs them:

.. code-block:: text

   ok   chain_cover  12293 of 12293 scan flops stitched, 0 twice, 0 plain
                     flops outside the reset synchronizers
   ok   chain_record 5 recorded chains, 0 differ from the placed netlist
   chain lengths (own flops): 0: 2889, 1: 2888, 2: 2889, 3: 2936, 4: 691
   PASS floorplan cluster-eco: 23 of 23 items met
   PASS chain_pins cluster-eco: 5 of 5 items
   PASS scan_shift cluster: chain 0: 20257 flops, 303 samples, 0 wrong, ...
        chain 3: 20304 flops, 256 samples, 0 wrong, 0 unknown, true;
        chain 4: 691 flops, 198 ...

The scan shift check on the ECO netlist (``check-eco-scan-shift``) is new.
This run printed its verdict under the level's name. The check now names
the layout as the other checks do (``scan_shift cluster-eco``). The row of
``signoff/pending`` for the floorplan check was removed, and the pending
list is empty.

The sign-off configuration was run on the layout without ``--release`` and
without the DRC deck. The layout's sources were not yet committed, so the
release bars could not apply. Every group run passed: frozen (7 of 7),
electrical, slack (42 of 42), LVS, equivalence, gate simulation, IR drop,
power and the constraint checks. Goals could not judge the bench figures,
which that run did not measure, and the record check missed
``excepted_endpoints`` (26,492 against 26,196 recorded). The 98 new
scan-enable pins and their paths account for that difference. A run with
``--record`` on the bench, size, placement, routing, power, slack,
constraint and exception checks then wrote the configuration's figures
again (commit fdaf697). The full sign-off of this layout is that of
release 1.1's clean-clone run (``026-release-1.1.rst``).

5. CI
=====

``.ci/run`` passed (exit 0) in a clean clone of commit 663c98e with an
empty home folder in 25 minutes 22 seconds, with the ECO through routing
and its proof (EQUIVALENT). Commit fdaf697 differs from it only in
``runs/signoff.csv``, which CI does not read.

6. Not measured
===============

Run 024 found 247 new cells legalized more than 12 rows from where their
nets pulled them. Run 025 did not measure it again.
