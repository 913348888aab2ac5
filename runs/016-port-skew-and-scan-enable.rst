==============================================
Run 016 and 017: port skew and the scan enable
==============================================

Run 015 left two misses on the cluster: port skew at SS (50.7 ps against
41.7 ps) and the flat timing check on the tiles' ``scan_en`` pins.

1. Port skew (run 016, commit b2301bf)
======================================

The SRAM clock pins hung on inner nets of the register tree, next to the
port registers of the south band. Their load held those registers about
38 ps late after the tree was built. Each SRAM clock pin now gets a buffer
of its own (``sram_clock_N``, BUFx8) placed at the driver of its tap, so
the tap nets carry the registers alone.

.. list-table:: Port skew at SS, func mode
   :header-rows: 1

   * - Layout
     - Port skew
     - Setup slack
     - Hold slack
   * - run 014
     - 50.7 ps
     - +31.1 ps
     - +7.3 ps
   * - run 016
     - 10.0 ps
     - +71.3 ps
     - +5.8 ps

The whole sign-off run of this layout passed 28 checks. Its only failure
was the pending list, which still named the port-skew miss.

2. Scan enable of the tiles (run 017, commit 3c6e7a4)
=====================================================

The flat timing check found the tile view's ``scan_en`` setup arc up to
206.5 ps more optimistic than flat timing, and a flat setup slack of
-75.5 ps on that pin at SS. The view credited the tile's internal tree,
while the static bound on ``scan_en`` ignores clock latency. The view
script now raises the ``scan_en`` setup arcs by the tile's own delay from
the pin to its scan flops (about 201 ps at SS), and the cluster gives the
eight tile pins a net and buffer of their own (``tile_scan_enable``), so
the pins see one short branch.

.. list-table:: Flat timing against the views, run 017
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 017
   * - Worst difference, SS
     - 206.5 ps
     - 9.6 ps
   * - Worst difference, FF
     - 136.1 ps
     - 5.8 ps
   * - Paths more than 10 ps apart
     - 8
     - 0

The flow's timer gave WNS +55.5 ps and hold +5.6 ps after routing, with
56,038 cells and 8,999.5 um2 of cell area (530 um2 more than run 016, most
of it hold buffers on the new branch). The flat timing check gave a clock
insertion of 438 ps at SS from the cluster root. A whole sign-off run of this layout was started
but its result was not kept, so run 018 carries the next whole run.
