============================================================
Run 022: shared layout loading and one pin branch, unchanged
============================================================

Run 022 built no layout. It reran the scripts changed by commits fb1341d
and 56342da on the release 1.0 layouts and compared every output with the
release build of run 021 (commit 394c066). It also tried the parallel
sign-off target on those layouts with short runs.

1. Changes
==========

``scripts/view_sdc.tcl``, ``scripts/clock_arrivals.tcl`` and
``scripts/power.tcl`` each read the corner's Liberty, the netlists, the
parasitics and the mode's constraints in their own copy of one sequence.
The sequence now stands once in ``scripts/load_layout.tcl`` as the
procedure ``load_layout``, which the three scripts source and call with
their corner, netlists, top, parasitics and constraints. The power script
also passes the tiles' parasitics, and the view script the tile's Liberty.
The views' SDC rule names the new file, so that a change to it rebuilds
those views.

``flow/image.tcl`` drew the pin copies of the west and east edges and those
of the south and north edges in two mirrored branches. One branch now picks
the axis along which a pin reaches into the core and stretches the copy
along it.

2. Comparison
=============

The tile and cluster folders of the release build were copied into an
empty build folder with ``cp -a``. The content stamps of every stage then
equalled the release build's, but those of the pictures, so no stage ran
again. Each script ran as the Makefile and ``scripts/checks.mk`` run it:

.. code-block:: text

   make PNR_THREADS=4 SYNTH_THREADS=4 build/tile/views/cgra_tile_func.sdc \
        build/tile/views/cgra_tile_shift.sdc build/cluster/views/cgra_cluster_func.sdc \
        build/cluster/views/cgra_cluster_shift.sdc build/tile/reports/tile.png \
        build/cluster/reports/cluster.png
   make pictures
   make PNR_THREADS=4 SYNTH_THREADS=4 check-targets
   CHECK_BUILD=build PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        python3 scripts/check_power_ratio.py --jobs 1

Every output was compared with ``cmp`` against the release build. The
results are given in the following table.

.. list-table:: Outputs against the release build
   :header-rows: 1

   * - Output
     - Script
     - Result
   * - tile and cluster views' SDC, ``func`` and ``shift`` modes
     - ``view_sdc.tcl``
     - 4 of 4 byte-identical
   * - tile clock arrivals at SS and FF, with their logs
     - ``clock_arrivals.tcl``
     - 4 of 4 byte-identical
   * - power reports of the idle, full-load and reduction runs, with their
       instance and clock lists
     - ``power.tcl``
     - 9 of 9 byte-identical
   * - ``build/*/reports/*.png`` and ``doc/*_layout.png``
     - ``image.tcl``
     - 4 of 4 byte-identical, ``doc/`` unchanged in git

The checks printed the verdicts of run 021:

.. code-block:: text

   PASS targets tile: SLVT 6.6% of 34889 cells (at most 32%); height/width
        4.0024 against 4.0000; slow: insertion 307 ps (380), skew 37 ps (60)
        over 8685 registers; fast: insertion 184 ps (380), skew 26 ps (60)
   PASS power_ratio cluster: at TT with extracted parasitics: idle 15.36 mW,
        full load 136.18 mW (+test=full_load), ratio 11.3% (at most 15%);
        reduction workload 112.32 mW (13.7% idle to it)

The pictures are a fair test of the pin code: the tile drawn with the pins
reaching 3% of the die into the core, in place of 1.5%, differs from the
release picture.

3. Sign-off target
==================

A plain ``make signoff`` at commit 394c066 ran the tile's sign-off run,
the cluster's and the own checks one after another. The target now builds
the layouts, then starts a second make with three jobs (or with the jobs
of an explicit ``-j``) that runs the tile's sign-off run, then the
cluster's, beside the own checks, with 7 cores a run. ``make -n signoff``
shows the shape:

.. code-block:: text

   make -j 3 --output-sync=target --no-print-directory signoff-runs
   signoff run signoff/tile.toml --release -j 7 --out build/signoff/tile
   signoff run signoff/cluster.toml --release -j 7 --out build/signoff/cluster
   PLATFORM_DIR=... python3 scripts/check_power_ratio.py
   PLATFORM_DIR=... python3 scripts/check_flat_timing.py
   ...

Under ``make -j1``, ``-j4`` or ``-j`` the second make gets no ``-j 3`` and
takes the jobs of the first. The recipe ran on the copied build with the
sign-off runs limited to the lock and design checks and the quick checks
alone, within four threads:

.. code-block:: text

   make signoff SIGNOFF_OPTIONS="--only lock,design" SIGNOFF_CORES=2 SIGNOFF_JOBS=2 \
        PNR_THREADS=4 SYNTH_THREADS=4 \
        CHECK_TARGETS="check-floorplan check-chain-pins fault-chain-pins"

It passed in 57 s, and ``make -j2 signoff`` with the same settings in
52 s. A process list sampled every half second showed the checks running
two at a time, a check beside the tile's run, and the cluster's run
starting only after the tile's had ended:

.. code-block:: text

   12:35:40.7 scripts/check_chain_pins.py scripts/check_floorplan.py --level cluster
   12:35:42.2 scripts/check_chain_pins.py signoff run signoff/tile.toml
   12:35:48.5 signoff run signoff/tile.toml
   12:35:58.3 signoff run signoff/cluster.toml

The memory of the largest checks was measured with ``/usr/bin/time`` on
the same build, as the peak of their largest process. The figures are
given in the following table.

.. list-table:: Peak memory beside the cluster's sign-off run
   :header-rows: 1

   * - Job
     - Peak
   * - cluster sign-off run (run 021, whole run)
     - 18.6 GB
   * - power check, one session of the idle run (9.6 minutes)
     - 5.0 GB, two sessions at a time
   * - flat timing check (12.9 minutes)
     - 3.0 GB

Three jobs therefore take about 32 GB. The idle session's report equalled
the release build's byte for byte. When the ECO variant of the cluster
joins the list, two runs of 18.6 GB and the power check come to about
47 GB, so the jobs must then be judged again.

4. Not run
==========

The power check ran its three power sessions one after another
(``--jobs 1``, 4 threads) rather than two at a time as
``check-power-ratio`` does, to stay within four threads. The session count
changes the order of the runs, not their inputs. It took 41 minutes. The
cluster's target check reads no clock arrivals, so ``clock_arrivals.tcl``
ran on the tile alone. ``scripts/flat_timing.tcl`` keeps its own loading
sequence, which chooses between the tile's Liberty and its netlist and
reads the tiles' parasitics only for the flat view. It was not changed and
not rerun. No whole ``make signoff`` was made with the new target, so its
time of about an hour is an estimate from the phases of run 021, and the
sign-off runs at 7 cores were not timed.
