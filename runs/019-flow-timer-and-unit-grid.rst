========================================================
Run 019: the flow's timer, and the unit grid of the tile
========================================================

Run 019 worked on two questions before the five-unit RTL was committed:
why the flow's own timer read the tile's output ports about 40 ps tighter
than sign-off, and how the tile's floorplan holds a grid of units. The
floorplan was judged at global route on a snapshot of the RTL with six
units (29,148 synthesized cells), built outside the repository. None of its
layouts was signed off.

1. The flow's timer against sign-off
====================================

On the tile of run 018 the flow's final report read setup WNS -12.6 ps on
the lockup-latch-to-``scan_out`` paths, where sign-off read +22.5 ps and
passed. The same layout and parasitics were timed in three sessions:

.. list-table:: Run 018's tile, slack at SS
   :header-rows: 1

   * - Session
     - ``scan_out[0]`` (ps)
     - ``east_psum_valid`` (ps)
     - ``west_psum_data`` in (ps)
   * - layout tool, both corners (the flow's report)
     - -12.6
     -
     -
   * - layout tool, one corner, constraints after the SPEF
     - -4.9
     - +121.3
     - +2.2
   * - sign-off's timer, one corner, the flow's SPEF
     - +21.0
     - +157.0
     - +4.0
   * - sign-off
     - +22.5
     - +161.3
     -

Loading one corner and reading the constraints after the parasitics moved
the layout tool by 8 ps, not 40. The rest is a difference between the two
timers: for an output delay with a reference pin, the layout tool takes the
reference register's early clock arrival (228 ps at SS, derated by 0.95)
and sign-off's timer its late one (266 ps), so every output port reads
about 38 ps tighter in the layout tool. Input ports agree within 2 ps:

.. code-block:: text

   layout tool  -> 1081.15 ^ west_cfg_data_q[4]$_DFF_P_/CLK   (capture, early)
                   1059.88 ^ u_fifo_a.g_entry[4].word[39]/CLK (reference, early)
   sign-off     -> 1099.52 ^ g_unit[2].u_fu.align_large[4]/CLK (reference, late)

The routed stages' reports are now written by ``flow/timing.tcl`` in the
sign-off timer, one corner a session, from the stage's DEF and SPEF, with
the constraints read after the parasitics. The ECO decides on those
figures. On run 018's tile they read setup +3.3 ps and hold +7.5 ps, where
sign-off read +3.16 ps and +7.22 ps. The repairs inside the layout tool
still see the output ports 38 ps tight, which costs a few buffers on the
``scan_out`` paths and nothing else.

2. The unit grid
================

The units were fenced in a grid of two columns and three rows between the
FIFOs at the south and the reduction unit at the north. Fenced to the end,
the units overflowed global routing on 3,360 gcell edges, 76% of M3's
tracks in use: arithmetic is dense in pins and the FIFOs are not, and free
placement mixes the two. Fenced for the first placement only, the
timing-driven placement kept the order and spread the units among the other
cells.

.. list-table:: Six-unit tile at global route
   :header-rows: 1

   * - Layout
     - Overflowing edges
     - Layout tool WNS (ps)
   * - free placement, run 018's settings
     - 5
     - -10.3
   * - units fenced to the end
     - 3,360
     - +11.5
   * - units fenced for the first placement
     - 15
     - -9.3
   * - M3 adjustment 0.25 in place of 0.3
     - 1
     - -8.8
   * - M3 0.2, M5 0.15, 6 um channel between the columns
     - 0
     - -13.6

The last overflow sat at the grid's centre, where the firing controller's
enables leave for every unit. With the reduction unit below the grid or
between its first and second row, a few edges overflowed there in every
layout (1 to 5), and padding the firing controller's cells did not clear
them. Global routing's final report showed M3 at 48 to 53% and M5 at 41 to
47%, so the vertical layers have room; the adjustments now reserve 10%
of M3 and M5.

The last layout routed with no router DRC violation. The sign-off timer
then found the west chain inputs at +0.3 ps: their hold delay, built for
FF, costs about 250 ps at SS, while the chain outputs had 150 ps to spare.
The tile's chain budget is now 400 ps outside the inputs and 560 ps outside
the outputs (plan, section 5.2), the same 152 ps between two tiles.

.. list-table:: Six-unit tile after routing, sign-off timer
   :header-rows: 1

   * - Figure
     - Chain budget 460 / 500 ps
     - Chain budget 400 / 560 ps
   * - Setup WNS at SS
     - +0.3 ps (``west_cfg_data``)
     - +23.5 ps (``scan_out``)
   * - Worst chain input
     - +0.3 ps
     - +36.3 ps
   * - Hold at FF
     - +7.7 ps
     - +6.1 ps

3. The cluster
==============

The six-unit cluster of this snapshot showed two more floorplan faults at
global route. The tiles' ``scan_en`` pins missed their one-period bound by
119 ps at tile 7, fed from a pin on the west edge across the whole row; the
pin now stands at the south centre with the clock and reset, and the branch
buffer midway along the row (+16 ps). One gcell edge overflowed on M6 over
the SRAM of slice 2, under which the network pins stood; the pins now stand
in the write-back channel nearest the centre (no overflow).

The layouts of this run were checked by the flow only. Sign-off, the
project's own checks and the equivalence proofs were not run on them.
