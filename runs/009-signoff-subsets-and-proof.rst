========================================
Run 009: sign-off subsets and the proof
========================================

At flow commit 563a143 both levels went through sign-off subsets, and their
routed netlists through the equivalence job.

The tile passed the electrical check (every port now buffered) and the clock
check, port skew included. Its timing failed only on scan input paths in
functional mode:

.. code-block:: text

   fail setup/func/SS: -0.015681 ns (at least 0), scan_in[0] to
        u_fifo_a.g_entry[8].word[23]$_DFF_P_/SI; 14 of 21501 endpoints miss
   fail hold/func/FF: -0.017871 ns (at least 0), scan_in[2] to
        g_unit[0].u_fu.prod_mant[11]$_DFF_P_/SI; 4 of 21501 endpoints miss

The cluster passed slack at every corner (setup +53.5 ps, hold +7.4 ps) and
failed port skew, as run 008 describes.

The cluster's first proof ran 20 minutes and ended undecided: the equivalence checker asked
for the resets, and could not read the synthesis stages as hints, since
they name the tile without defining it. With both resets held for 20
cycles and the tile's stub appended to a copy of the stages, the proof took
90 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one), assuming
   inputs held at constants: scan_en=0; the run starts from a reset

The tile's took 8 s. The job was seen to fail on a tile netlist with one
AND2 replaced by an OR2 (NOT-EQUIVALENT, exit 1).

.. list-table:: Run 009, sign-off figures
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Failed checks
   * - tile
     - -0.0157
     - -0.0179
     - slack (scan inputs)
   * - cluster
     - 0.0535
     - 0.0074
     - clocks (port skew)

Not run: the function and logic groups, power, IR drop, and the cluster's
decks.
