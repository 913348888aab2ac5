.. Written by scripts/pin_map.py from the tile abstract of 44.118 x 176.580 um. Run make pin-map to refresh it.

.. list-table:: Tile pins
   :header-rows: 1
   :widths: 30 12 12 14 32

   * - Pin
     - Direction
     - Side
     - Layers
     - Offset (um)
   * - ``scan_in`` [3:0]
     - input
     - west
     - M4
     - 22.476 to 154.092
   * - ``west_cfg_data`` [39:0]
     - input
     - west
     - M4, M6
     - 166.092 to 173.584
   * - ``west_cfg_valid``
     - input
     - west
     - M6
     - 165.904
   * - ``west_psum_credit``
     - output
     - west
     - M4
     - 165.708
   * - ``west_psum_data`` [79:0]
     - input
     - west
     - M4, M6
     - 150.348 to 165.516
   * - ``west_psum_flags`` [2:0]
     - input
     - west
     - M4, M6
     - 149.776 to 150.160
   * - ``west_psum_valid``
     - input
     - west
     - M4
     - 149.580
   * - ``west_token_tag`` [3:0]
     - input
     - west
     - M4, M6
     - 173.968 to 174.540
   * - ``west_token_valid``
     - input
     - west
     - M4
     - 173.772
   * - ``east_cfg_data`` [39:0]
     - output
     - east
     - M4, M6
     - 166.092 to 173.584
   * - ``east_cfg_valid``
     - output
     - east
     - M6
     - 165.904
   * - ``east_psum_credit``
     - input
     - east
     - M4
     - 165.708
   * - ``east_psum_data`` [79:0]
     - output
     - east
     - M4, M6
     - 150.348 to 165.516
   * - ``east_psum_flags`` [2:0]
     - output
     - east
     - M4, M6
     - 149.776 to 150.160
   * - ``east_psum_valid``
     - output
     - east
     - M4
     - 149.580
   * - ``east_token_tag`` [3:0]
     - output
     - east
     - M4, M6
     - 173.968 to 174.540
   * - ``east_token_valid``
     - output
     - east
     - M4
     - 173.772
   * - ``scan_out`` [3:0]
     - output
     - east
     - M4
     - 22.476 to 154.092
   * - ``core_clk``
     - input
     - south
     - M5
     - 22.044
   * - ``core_rst_n``
     - input
     - south
     - M5
     - 21.852
   * - ``feed_a_credit``
     - output
     - south
     - M5
     - 11.196
   * - ``feed_a_data`` [63:0]
     - input
     - south
     - M5
     - 3.612 to 12.444
   * - ``feed_a_valid``
     - input
     - south
     - M5
     - 9.276
   * - ``feed_b_credit``
     - output
     - south
     - M5
     - 12.732
   * - ``feed_b_data`` [63:0]
     - input
     - south
     - M5
     - 12.828 to 21.756
   * - ``feed_b_valid``
     - input
     - south
     - M5
     - 14.364
   * - ``result_credit``
     - input
     - south
     - M5
     - 23.388
   * - ``result_data`` [127:0]
     - output
     - south
     - M5
     - 23.484 to 40.572
   * - ``result_flags`` [3:0]
     - output
     - south
     - M5
     - 27.612 to 35.484
   * - ``result_valid``
     - output
     - south
     - M5
     - 27.324
   * - ``scan_en``
     - input
     - south
     - M5
     - 21.948
   * - ``VDD``
     - inout
     - east, west
     - M6
     - 32 strap ends, 3.624 to 171.024
   * - ``VSS``
     - inout
     - east, west
     - M6
     - 33 strap ends, 3.240 to 176.040
