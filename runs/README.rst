===========================
Guadalope-CGRA: layout runs
===========================

1. Table
========

``runs.csv`` has one row per layout run and level: the run number, the
commit it was built from, the last stage reached, setup WNS and TNS and hold
WNS at the slow and fast corners by the flow's own timer (from run 019, the
routed stages are timed in sign-off's timer, one corner a session), the
global route overflow, the router's DRC count, the standard-cell area and
the cell count. ``uncommitted`` marks runs made on a working tree ahead of
its commit. ``release-1.0.sha256``, ``release-1.1-eco.sha256`` and
``release-2.0.sha256`` and ``release-2.0.1.sha256`` hold the checksums,
written by ``sha256sum``, of release 1.0's final DEF, netlist and SPEF of
both levels, of the watchdog ECO's, of release 2.0's (run 030) and of
release 2.0.1's (run 031), and ``028-layout.sha256`` and
``029-layout.sha256`` those of the layouts of runs 027 and 029, for
``sha256sum -c`` against a later build. ``signoff.csv`` holds the main figures of the last recorded
sign-off run of each level, which the sign-off command compares with later
runs.

2. Records
==========

Each run that decided something has a record, listed in the following
table.

.. list-table:: Run records
   :header-rows: 1

   * - Record
     - Decision
   * - ``001-tile-first-route.rst``
     - first routed tile and its outline
   * - ``002-tile-delay-cells.rst``
     - hold delay cells freed for the chain inputs
   * - ``003-tile-scan-pins.rst``
     - scan pins and the lockup latch timing
   * - ``004-cluster-first-route.rst``
     - first routed cluster
   * - ``005-tile-signoff-subsets.rst``
     - the tile's first sign-off subsets
   * - ``006-supply-meshes.rst``
     - strap pitches for the IR-drop budgets
   * - ``007-both-levels-routed.rst``
     - both levels after the meshes
   * - ``008-cluster-sram-taps.rst``
     - SRAM clock taps and the port-skew miss
   * - ``009-signoff-subsets-and-proof.rst``
     - sign-off subsets and the equivalence proofs
   * - ``010-flat-timing.rst``
     - reference registers of the flat timing check
   * - ``011-chain-nets-and-scan-windows.rst``
     - scan windows, static ``scan_en`` and untouched chain nets
   * - ``013-tile-signoff-pass.rst``
     - GDS stamps, the tile's minimum period and armed checks
   * - ``015-cluster-signoff.rst``
     - sign-off of both levels on the layout of run 014
   * - ``016-port-skew-and-scan-enable.rst``
     - SRAM clock buffers at their taps, and the tiles' ``scan_en`` arcs
   * - ``018-barrier-token.rst``
     - the barrier token after RUN, and sign-off of both levels
   * - ``019-flow-timer-and-unit-grid.rst``
     - the flow's timer against sign-off, the unit grid and the chain budget
   * - ``020-five-units.rst``
     - both levels at five units, and their sign-off runs
   * - ``021-release.rst``
     - ``make signoff`` from clean clones, and release 1.0
   * - ``022-script-mends.rst``
     - shared layout loading and one pin branch, outputs unchanged, and
       the sign-off target's parallel runs
   * - ``023-watchdog-eco.rst``
     - the watchdog of release 1.1 as an ECO of the routed cluster
   * - ``024-eco-signoff.rst``
     - the ECO's port-buffer fix and its sign-off, SIGNOFF PASS
   * - ``025-eco-scan.rst``
     - the ECO's new registers as scan flops in chains 3 and 4, true
       clock leaves and setup repair of the new cells
   * - ``026-release-1.1.rst``
     - ``make signoff`` from a clean clone, and release 1.1
   * - ``027-grade-1333-layout.rst``
     - both levels laid out at 750 ps with the watchdog in the RTL, scan
       chains ordered from the clock tree, signed off at both grades
   * - ``028-release-2.0.rst``
     - ``make signoff`` from a clean clone at both grades, stopped before
       the clusters
   * - ``029-port-budgets-and-release.rst``
     - port budgets in the layout tool as sign-off reads them, both levels
       laid out again, and a release run stopped by the tile's record
   * - ``030-release-2.0.rst``
     - the ``FIRE`` and window-flag mends laid out, the SRAMs' pin strips
       filled, records of every configuration, and the release run of
       release 2.0
   * - ``031-release-2.0.1.rst``
     - the AHB reset mend laid out in the cluster, one global-route edge
       over by a track taken by the route check, the cluster's records,
       and the release run of release 2.0.1
   * - ``032-reset-values-and-fu-count.rst``
     - bench runs on the tile registers' reset values, both benches at
       ``FU_COUNT`` 2, 3, 4 and 6 in CI, and the release run of commit
       f91853f on release 2.0.1's layouts

3. Sizing
=========

The first synthesis at ``FU_COUNT`` = 4 gave 20,907 cells for the tile and
32,342 for the top's own logic (run 001 and the cluster's first synthesis).
With the output packing and the 16-entry output FIFO that more than four
units need, the tile synthesizes to 27,161 cells at five units and 29,180
at six with the constraints of release 1.0 (29,148 with those of the
time), and ``FU_COUNT`` is 5. Run 020 places 35,293 cells in each tile.
Runs up to 018 are at four units, run 019 at six and run 020 at five.
