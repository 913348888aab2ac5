===================================
Run 007: both levels after the meshes
===================================

Both levels ran from synthesis to GDS at flow commit d596909, with the
denser meshes of run 006, the root gate at the tile's clock pin, buffered
ports and the cluster's pair branches.

The first pass of this flow clocked every SRAM straight from the clock
port: the new tap search found the registers' leaves behind clock gates
that the SRAM clock does not pass, and fell back to the root. The clock tree
stage then read -1.148 ns of setup and -1.685 ns of hold. The search now
keeps to nets that the SRAM's own clock reaches through buffers and, failing
the registers' leaf, takes the nearest net one level above the leaves.

.. list-table:: Run 007, final stage
   :header-rows: 1

   * - Level
     - WNS (ns)
     - Hold WNS (ns)
     - Router markers
     - Cells
     - Area (um2)
   * - tile
     - -0.018
     - -0.020
     - 0
     - 27,570
     - 4,656.9
   * - cluster
     - 0.029
     - 0.007
     - 0
     - 55,438
     - 8,675.9

Every failing tile path starts or ends at a port. The west configuration
and token inputs carry five delay cells for the -60 ps minimum input delay
in front of an enable mux, and their port registers are clocked 42 ps
before the mean arrival at SS:

.. code-block:: text

   Startpoint: west_cfg_data[27] (input port clocked by core_clk)
   Endpoint: west_cfg_data_q[27]$_DFFE_PP_
   -18.18   slack (VIOLATED)

The others run from ``scan_in`` to the first flop and from a lockup latch
to ``scan_out``, whose windows run 580 ps and 290 ps in functional mode.
Internal paths meet at both corners.
