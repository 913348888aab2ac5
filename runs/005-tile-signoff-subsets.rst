====================================
Run 005: tile, sign-off subsets
====================================

The routed tile of flow commit 0e634a7 went through the sign-off command's
timing group, and a later build with the root gate at the clock pin and
buffered ports through its layout and deck checks. No whole sign-off run was
made.

Timing agreed with the flow's own figures to a fraction of a picosecond on
setup (+0.25 ps against +0.1 ps at the final stage). Hold failed only where
the flow's timer had shown it, from ``scan_in`` to the first flop of each
chain, and the electrical check asked for a buffer at every port:

.. code-block:: text

   fail hold/func/FF: -0.026464 ns (at least 0), scan_in[0] to
        u_fifo_a.g_entry[15].word[6]$_DFF_P_/SI; 16 of 21501 endpoints miss
   fail port_buffers: 129 ports meet logic with no buffer or pad between:
        east_psum_credit, feed_a_data[0], ...

Placement now buffers every input and output port after stitching. The
layout and deck checks passed: placement, grid, routing, LVS and DRC (the
deck ran on 36 of 64 windows; 18,601 markers in ten rules that stock blocks
break too are not judged).

The following table gives the sign-off figures of the timing run.

.. list-table:: Run 005, sign-off timing of the tile
   :header-rows: 1

   * - Item
     - Result
   * - setup slack
     - +0.000253 ns
   * - hold slack
     - -0.026464 ns (16 scan_in paths at FF)
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - electrical
     - fail (port buffers)

Not run: function, logic, power, IR drop and the project group.
