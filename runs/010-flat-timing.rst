==================================================
Run 010: tile views against flat cluster timing
==================================================

The flat timing check compares, for every tile pin, the slack that the
cluster reads through the tile's Liberty view with the slack of the same
pin in a flat run of both netlists and parasitics. It was run on the tile
of commit cab7bb9 with the cluster of commit 875fd9d, and on an older pair
(the tile exported for sign-off at a854313, with the cluster routed on it),
since the full rebuild of this run stopped at the cluster's global route
with one overflowing edge.

On the older pair the check failed as reported before, with 2,242 slacks
at SS more than 10 ps apart. West, east and feed data hold read 22 to 52
ps lower through the Liberty view. A path report through the same tile
pin gives the Liberty figure, so the view was right and the flat side was
not:

.. code-block:: text

   liberty  gen_tile[1].u_tile/west_psum_data[0]  hold slack  289.60 ps
   flat     report_checks -through .../hold4181/A hold slack  290.14 ps
   flat     slack_min of .../hold4181/A (the check's figure)  321.80 ps

The pin's slack property, which the check reads, differs there from the
worst path through the pin. On the current tile, whose data port registers
load without enables, every data pin agrees within 2 ps, so this was not
followed further. The views themselves carry the 5% derates: a tile alone
gives a hold margin of 34.26 ps at west_psum_data[0] (238.25 ps late clock,
195.96 ps early data, -8.03 ps hold), and the view holds 34.22 ps.

On the current pair 16 slacks a corner failed. Four are scan_in of tile 0,
fed from the cluster's scan_in ports, whose delays count from the register
nearest the mean clock arrival. The Liberty run chose a cluster register at
413.7 to 474.9 ps, and the flat run, which also counts every tile register,
a tile register at 369.4 to 425.8 ps. Those paths moved by 44 to 49 ps:

.. code-block:: text

   slow: gen_tile[0].u_tile/scan_in[0] setup 510.5 against 559.6 ps flat
   slow: gen_tile[0].u_tile/scan_in[0] hold 36.9 against -7.5 ps flat

The check now passes the registers chosen in the Liberty run to the flat
run, and refuses to compare when the two runs name different ones. After
that scan_in agrees within 0.3 ps.

The other eight are scan_en, which the cluster bounds by one period with
-ignore_clock_latency. A check arc of the view already subtracts the tile's
own clock tree (about 206 ps at SS and 129 ps at FF), which that option
can't remove, so the Liberty view reads setup that much better than flat.
The same exception in the view's constraints left the written view
unchanged. With a copy of the cluster constraints that bounds scan_en
without -ignore_clock_latency, both runs agree (403.83 against 403.81 ps
at tile 0, 301.01 against 300.92 ps at tile 5). This is a choice in the
cluster constraints and is left open here. Flat scan_en setup slack is
at least 310 ps at SS.

The following table gives the misses over 10 ps on the current pair.

.. list-table:: Run 010, tile pins over 10 ps from flat timing
   :header-rows: 1

   * - Check
     - SS misses
     - SS worst (ps)
     - FF misses
     - FF worst (ps)
   * - before (committed check)
     - 16
     - 215.2
     - 16
     - 129.5
   * - after (same reference register)
     - 8
     - 215.2
     - 8
     - 129.5

Both rows cover 8,106 slacks on 4,272 tile pins at each corner, and both
fail on scan_en alone after the change. Not checked: the cluster of this
rebuild, which did not route, and the refusal on differing references,
which was not provoked.
