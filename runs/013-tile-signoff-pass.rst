==========================================
Runs 013 and 014: the tile's sign-off pass
==========================================

Run 013 (commit 2e03b2a) rebuilt both levels after three fixes: the chain
inputs' 460 ps window, the tile's ``scan_en`` as a static input, and GDS
stamps that follow the final database. The run before it had signed off a
GDS one layout old, and sign-off's DRC and LVS found the database's shapes
missing from it:

.. code-block:: text

   fail gds/wires: 530598 wires, vias or pins of the database are missing
        from the GDS

Sign-off passed the tile of run 013, with 0.4 ps of setup slack at SS. The
cluster's sign-off of that layout then failed two checks:

.. code-block:: text

   fail min_period/func/SS: -0.004754 ns (at least 0),
        gen_tile[0].u_tile/core_clk; 8 of 8 endpoints miss
   fail synth/test=workload: ... Assertion failed in
        cgra_cluster_tb.dut.u_gen_tile[0].u_tile.result_credit_check

The tile's Liberty view states a minimum period of 838.1 ps at SS, which
its internal paths (the functional unit's significand adder) reach once the
view's own margins are added, although the tile alone met 833.3 ps by
0.4 ps. The gate-level runs of the cluster simulate the tiles as RTL from
random starts, and the tiles' assertions checked that arbitrary state
before the first reset.

Run 014 (commit 5a8ecad) repairs the tile to a 25 ps setup margin and arms
the tile's checks at the first reset. The cluster's gate-level runs passed
all 20 items on it.

.. list-table:: Tile, before and after
   :header-rows: 1

   * - Run
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - Minimum period in the view (ps)
     - Placed cells
   * - 013
     - +0.4
     - +7.1
     - 838.1
     - 26,079
   * - 014
     - +3.2
     - +7.2
     - 797.7
     - 25,917

The cluster of run 013 was not signed off to the end: its run was stopped
after the timing, power and grid checks, so that run 014 could start.
