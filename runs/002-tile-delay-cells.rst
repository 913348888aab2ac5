==================================
Run 002: tile, delay cells for hold
==================================

With the delay cells HB1 to HB4 allowed and the hold margin at 6 ps, the
tree stage needed fewer cells and the final setup miss shrank.

.. list-table:: Runs 001 and 002, final stage
   :header-rows: 1

   * - Run
     - WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Area (um2)
   * - 001
     - -0.015
     - -0.011
     - 29,713
     - 4,851.9
   * - 002
     - -0.003
     - -0.023
     - 26,892
     - 4,619.2

Hold now failed only from ``scan_in`` to the first flop of each chain. The
scan pins sat in the middle of the chain-pin band, while chains 0 and 3
start in the lowest and highest quarter of the tile, so the first and last
nets of those chains ran 40 to 60 um. The ECO's hold repair inserted 473
buffers without moving those four endpoints.

The next run places each chain's scan pins at the middle of its quarter.
