================================
Run 003: tile, scan pins by band
================================

Each chain's ``scan_in`` and ``scan_out`` now sit at the height of the
quarter of the flops that the chain takes, so the chain starts and ends
beside its pins. Setup was met at the end (+0.3 ps), and hold still failed
on four paths from ``scan_in`` to the first flop:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by core_clk)
   Endpoint: u_fifo_a.g_entry[10].word[59]$_DFF_P_
   Corner: fast
   -24.79   slack (VIOLATED)

The same path has 21 ps of setup at SS. Its reference pin (the register
nearest the mean arrival) lies behind two clock gates and the first flop
behind a FIFO entry gate; the capture clock is 29 ps before the reference
at SS and 22 ps after it at FF. Another 25 ps of delay at FF costs about
55 ps at SS, so no cell meets both with the port's window of -60 ps
(minimum) and 580 ps (maximum). Hold repair gives up on these ends.

A chain's ``scan_in`` is driven by the neighbour's lockup latch, which
launches on the falling edge. A minimum input delay that counts that half
period would clear the window; the constraints are not the flow's to change,
so the miss is reported.

.. list-table:: Runs 002 and 003, final stage
   :header-rows: 1

   * - Run
     - WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Area (um2)
   * - 002
     - -0.003
     - -0.023
     - 26,892
     - 4,619.2
   * - 003
     - 0.000
     - -0.025
     - 27,030
     - 4,612.5
