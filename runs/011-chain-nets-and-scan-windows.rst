=========================================
Run 011 and 012: scan windows, chain nets
=========================================

Run 011 rebuilt both levels at commit cab7bb9 with three changes taken from
the sign-off subsets of run 009: the tile's ``scan_in`` minimum input delay
of 350 ps in place of -60 ps, ``scan_en`` bounded as a static input at the
cluster, and tile data port registers without load enables. The tile came
out as before apart from the scan input paths, which no longer carry hold
delay. The cluster stopped at global route with one overflowing gcell edge
and 130 ps of negative setup slack on two nets:

.. code-block:: text

   448.23  639.52 v gen_tile[6].u_tile/east_psum_data[38] (cgra_tile)
    52.11  691.62 v load_slew28776/Y (BUFx6f_ASAP7_75t_SL)
     ...   (16 more slew and wire buffers)
    13.76 1088.94 v gen_tile[7].u_tile/west_psum_data[38] (cgra_tile)
   -129.94   slack (VIOLATED)

Both pins of bit 38 face each other across the 10 um channel on M4, but the
tile placed that bit's port register 51 um from its pin, so the pin shows
10 fF in the tile's Liberty. The cluster's design repair buffered the net,
and the legalizer, finding no rows in the plain channel, put the first
buffer far outside it. Every later buffer followed the net out of the
channel.

Run 012 (commit 875fd9d) marks every net that joins hard macros pin to pin
as do-not-touch before the first repair. The tiles give those pins their
own drive and hold margin, so the nets need nothing at the top.

.. list-table:: Cluster, before and after
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Cells
   * - 011
     - 4_grt
     - -0.130
     - 0.007
     - 1
     - 54,672
   * - 012
     - 6_final
     - 0.017
     - 0.006
     - 0
     - 52,960

The tile's port register placement far from its pin was not changed. It
stays inside the tile's own budget, but it costs the tile's Liberty 9 fF on
that pin.
