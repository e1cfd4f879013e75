Both levels placed at 1.4:1
===========================

The lane's floorplan now chooses its row count so that the top comes out at
1.4:1, and the top derives its band, gaps and die from the lane's LEF. The lane
was rebuilt with the carry-save pipeline at CONTEXTS 13, its views written
from the placed database one corner per session, and the top placed with them.

::

    floorplan: 384 rows make the top 1.395:1
    floorplan: cells 285759 um2, scan 30873 um2, core 632.96 x 1044.48 um, die 642.16 x 1055.36 um
    floorplan: lane 642.16 x 1055.36, band 2140.64, profile gap 183.55, column 759.92
    floorplan: die 2053.44 x 2864.16, core 2044.24 x 2853.28
    check floorplan: 42 checks, 0 missed

Lane, worst paths after detailed placement::

    slack_ns startpoint endpoint levels
    0.336 sample_xz[1]_reg/Q u_probe.bx12[0]_reg/D 27
    0.350 u_probe.left_length_partial[54]_reg/Q u_probe.left_length[45]_reg/D 21
    0.370 u_probe.bt_partial[30]_reg/Q u_probe.bt[6]_reg/D 18

Top, worst paths and the lane links after detailed placement::

    0.523 tile_ready prof_ready_reg/D 13
    0.565 tile_ready seq_busy_reg/D 12
    0.769 u_profile_xz0.u_sram/dout1[9] u_lane1/fetch_xz[9] 11
    fetch_address  worst slack   6.738 ns, u_lane2/fetch_addr[7] -> u_profile_tangent1.u_sram/addr0[7]
    fetch_return   worst slack   0.769 ns, u_profile_xz0.u_sram/dout1[9] -> u_lane1/fetch_xz[9]
    job_link       worst slack   5.225 ns, g_column[0].u_column.job_ex_q[5]_reg/Q -> u_lane3/job_ex[5]
    result_link    worst slack   7.119 ns, u_lane2/res_valid -> g_column[2].u_column.res_valid_q_reg/D

.. list-table::
   :header-rows: 1

   * - 
     - lane before
     - lane after
     - top before
     - top after
   * - outline (um)
     - 767.28 x 881.28
     - 642.16 x 1,055.36
     - 2,520.8 x 2,516
     - 2,053.44 x 2,864.16
   * - top aspect
     - 
     - 
     - 1.00
     - 1.39
   * - WNS (ns)
     - +0.015
     - +0.336
     - -0.197
     - +0.523

The fetch return path, from the SRAM's falling edge to the lane's pin
register, has the least margin of the lane links (0.769 ns). It rests on the
SRAMs' typical view and on lane views written before the lane's clock tree,
so it is an estimate until both levels have their trees. The scan chains are
balanced at 1,233 to 1,234 flops in the lane and 952 at the top, with one
lockup latch where a top chain passes from ``axi_clk`` to ``clk``. Shift mode
has more than 3.7 ns of slack at both levels. Hold, the clock trees, routing
and IR drop were not run.
