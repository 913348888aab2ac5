==================================
Run 008: cluster, SRAM clock taps
==================================

Sign-off's timing group on the cluster of run 007 passed setup (+29.6 ps)
and hold (+6.8 ps) at every corner and mode, and failed the clock check on
slew:

.. code-block:: text

   fail slew/func/TT: 88.904 ps (at most 60),
        u_scratchpad.gen_slice[0].gen_bank[0].bank_write$_DFF_P_/CLK;
        64 of 12023 pins over

The leaf net ``clknet_leaf_36_core_clk`` drove 28 registers and three
SRAM clock pins: the fallback tap, one level above the deepest leaves of
the whole tree, had landed on leaves of shallower branches. The fallback now
takes the nearest net that drives clock buffers alone, and clock nets are
repaired after the SRAMs are joined. The slew miss was gone in the next
sign-off run.

That run failed the clock check on port skew instead:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.065946 ns (at most 0.041665),
        u_net_read.skid_data[0][39]$_DFFE_PP_/CLK at 0.4736, mean 0.4077;
        379 of 11384 port registers over

Every core register counts as a port register, since ``scan_en`` has an
input delay in the functional constraints and reaches every scan flop's SE
pin. The check then asks for all 11,384 registers within 41.7 ps of the
mean, where the tree places them 108 ps apart by the timer (derates
included). A skew limit of 30 ps in place of 60 ps gave the same tree.

.. list-table:: Run 008, cluster, final stage
   :header-rows: 1

   * - Run
     - WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Area (um2)
   * - 007
     - 0.029
     - 0.007
     - 55,438
     - 8,675.9
   * - 008
     - 0.053
     - 0.007
     - 52,643
     - 8,561.4
