======================================================
Run 023: the barrier watchdog as an ECO of release 1.0
======================================================

Run 023 is ``make eco`` at commit 2e44a17 on a build folder that held
release 1.0's tile and cluster (commit 394c066). The patches in ``eco/``
add the barrier watchdog of release 1.1 to the cluster top. The ECO starts
from the routed cluster database of release 1.0, copies in the cones of the
registers that change and routes only the nets that it touches. It took
4 minutes on 8 threads, 2 of them in the two timing corners.

1. Changed registers
====================

The patched cluster was synthesized with the cluster's own recipe. Its
registers, macro pins and output ports were paired with those of release
1.0 by name, and each pair's input cone was proved equal or not by a SAT
miter. The counts are given in the following table.

.. list-table:: Synthesis and changed registers
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Patched
   * - Synthesized cells
     - 32,680
     - 33,025
   * - Registers and clock gates
     - 12,249
     - 12,347
   * - Endpoints compared, proved equal
     - 16,356
     - 16,321
   * - Registers whose next state changes
     -
     - 35 (``hrdata_q`` 32, ``hreadyout_q``, ``hresp_q``, ``irq_q``)
   * - New registers
     -
     - 98, of which 75 in ``u_watchdog`` with 214 gates of its own

The command queue and the other registers behind the transfer decode were
restructured by synthesis but proved unchanged, so they keep their 1.0
cones.

2. Layout
=========

Every cell of release 1.0 stayed in place and locked. The new cells went
into sites freed of fill within 4 um of where their nets pull them, in the
west band beside the AHB-Lite slave and the dispatcher
(``build/eco/cluster/reports/eco_detail.png``). The figures are given in
the following table.

.. list-table:: ECO layout
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (copied cones, new registers, 23 repair buffers)
     - 682
   * - Cells removed (dead gates of the replaced cones)
     - 61
   * - Nets rerouted
     - 1,028
   * - Fill cells taken out, then filled again
     - 9,712
   * - Router DRC, antenna violations
     - 0, 0
   * - New registers on the scan chains
     - none, the chains are unchanged

The legalizer moved 247 new cells more than 12 rows from where their nets
pulled them, the farthest (a synchronizer's first stage) by 12.5 um,
because the freed sites nearest the AHB-Lite slave filled first.

3. Timing
=========

The ECO layout was timed as the frozen flow times its routed stages, in the
sign-off timer one corner a session. The worst slack by check and clock is
given in the following table, against release 1.0's final stage.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Check
     - Clock
     - Release 1.0
     - ECO
   * - setup, SS
     - ``core_clk``
     - 20.4
     - 19.4
   * - setup, SS
     - ``ahb_hclk``
     - 1,186.5
     - 1,160.9
   * - setup, SS
     - crossings and ``scan_en``
     - 67.7
     - 67.7
   * - hold, SS
     - ``core_clk``
     - 21.9
     - 20.9
   * - hold, SS
     - ``ahb_hclk``
     - 31.0
     - 27.2
   * - hold, FF
     - ``core_clk``
     - 7.1
     - 6.2
   * - hold, FF
     - ``ahb_hclk``
     - 9.3
     - 9.3

Each new register joined the nearest clock leaf of its own clock, at most
four to a leaf. At SS the 50 new ``ahb_hclk`` registers see 104.1 to
106.2 ps of insertion and at most 2.5 ps of skew to the registers that they
talk to. The 48 new ``core_clk`` registers see 383.5 to 439.0 ps, and up to
55.2 ps of skew, most of it between new registers of the wait counter that
took leaves of different depth.

4. Checks
=========

The routed ECO netlist was proved equal to the patched RTL by the
equivalence recipe of the levels, with ``scan_en`` held at 0. The checks
were seen to fail on bad inputs: a patch applied twice stops ``make eco``,
the register comparison with the two netlists swapped stops on 98 registers
missing from the patched design, and the equivalence of a netlist with one
inverter input moved ended without a pass (no answer within its
30-minute budget, exit 2).

Not run: the sign-off command on the ECO's own configuration, the benches
on the patched RTL, and the own checks (scan shift, four-state, flat
timing, power ratio) on the ECO layout.
