=================================
Run 001: tile, first route
=================================

The tile went from synthesis to the routed, filled database in one pass of
the flow, on the tile RTL of that hour (20,907 synthesized cells, 7,019
registers) and a flow not yet committed.

Setup missed by 15 ps at the end, on the west configuration and partial-sum
inputs. Hold repair after the clock tree stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 4499 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4802 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
   inserting 4802 buffers

Most of the endpoints were scan inputs (SI) between flops on different
branches of the tree, and the rest the west and east port registers, whose
minimum input delay of -60 ps asks for about 90 ps of delay at FF. The
failing setup path carried eleven BUFx2 hold buffers (240 ps at SS) in front
of a 308 ps budget. Small buffers were the only hold cells, because the
platform's barred pattern (``*xp*``) also bars the delay cells HB1 to HB4.

The next run frees the delay cells for hold repair and lowers the flow's
hold margin from 12 to 6 ps.

The following table gives the figures at each stage.

.. list-table:: Run 001
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold WNS (ns)
     - Cells
   * - placement
     - 0.023
     - -0.071
     - 22,382
   * - clock tree
     - -0.004
     - -0.090
     - 28,350
   * - final
     - -0.015
     - -0.011
     - 29,713

Not checked in this run: sign-off timing, IR drop, DRC and LVS of the GDS.
