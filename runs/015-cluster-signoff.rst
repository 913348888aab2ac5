===================================
Run 015: sign-off of both levels
===================================

The sign-off command ran whole on both levels of run 014, the tile at
commit 5a8ecad with its checks armed after four cycles of reset (commit
816168d changed only assertions, and synthesis gave the same netlist). The
tile passed:

.. code-block:: text

   SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, goals, faults, record

The cluster passed 27 checks, among them slack at every corner and mode
(setup +31.1 ps, hold +7.3 ps), DRC, LVS, the grid, IR drop (0.61% against
1.4%), power, gate-level runs, equivalence, crossings and the levels check
against the tile's pass. It failed two:

.. code-block:: text

   FAIL  clocks  15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.050713 ns (at most 0.041665),
         u_drain.out_data[5]$_DFFE_PP_/CLK at 0.4717, mean 0.421;
         131 of 285 port registers over
   FAIL  sdc     22 of 23 items passed
         fail driver/func: scan_en: driven by BUFx4_ASAP7_75t_L, and no
         [[timing.port]] gives its driver

The sdc miss was the configuration's: narrowing the scan port entry to
``scan_in`` and ``scan_out`` left ``scan_en`` without a driver entry. With
the entry added, a run of the sdc check alone passed 23 of 23 on the same
layout. The whole run was not repeated.

The port skew miss is the layout's. Since ``scan_en`` became a static input
(run 011), only the network and scan ports' registers count as port
registers, and 131 of them lie more than 5% of the period from their mean
arrival. They share branches of the tree with the rest of the south band. A
branch balanced to their mean is the next step, and it is open.

.. list-table:: Cluster sign-off, run 014 layout
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +31.1 ps
   * - Hold slack, worst mode and corner
     - +7.3 ps
   * - Clock latency at SS
     - 421 ps
   * - Port skew at SS
     - 50.7 ps (limit 41.7 ps)
   * - IR drop
     - 0.61% (limit 1.4%)
   * - Power on the workload
     - 268.4 mW, 254.3 mW of it in the tiles and SRAMs
   * - Placed cells, own
     - 56,930
   * - DRC and router violations
     - 0 and 0
