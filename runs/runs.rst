Runs
====

Every run that decided something, in order. Timing is at the slow corner
(ss_100C_1v60, 0.3 ns setup uncertainty, 5% derate, SRAMs' typical view with
10% derate), in the functional mode, with ideal clocks and placement
parasitics. Hold, global-route overflow and DRC have not been run at any
stage yet, so those columns read "not run".

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - lane 1
     - ``tfm_lane``
     - detailed placement
     - -3.425
     - -1,101.2
     - not run
     - not run
     - not run
     - 49,229 cells, core 829.84 x 870.40 um
     - `lane_01_first_placement <lane_01_first_placement.rst>`__
   * - top 1
     - ``tfm``
     - detailed placement
     - -0.052
     - -0.052
     - not run
     - not run
     - not run
     - 19,658 cells, die 1,770.08 x 2,494.24 um
     - `top_01_first_placement <top_01_first_placement.rst>`__
   * - lane 2
     - ``tfm_lane``
     - detailed placement
     - +0.015
     - 0
     - not run
     - not run
     - not run
     - 44,528 cells, core 758.08 x 870.40 um
     - `lane_01_first_placement <lane_01_first_placement.rst>`__
   * - top 2
     - ``tfm``
     - detailed placement
     - -0.197
     - not recorded
     - not run
     - not run
     - not run
     - die 2,520.8 x 2,516 um
     - `top_01_first_placement <top_01_first_placement.rst>`__
   * - lane 3
     - ``tfm_lane``
     - detailed placement
     - +0.336
     - 0
     - not run
     - not run
     - not run
     - 44,528 cells, core 632.96 x 1,044.48 um
     - `placement_02_aspect <placement_02_aspect.rst>`__
   * - top 3
     - ``tfm``
     - detailed placement
     - +0.523
     - 0
     - not run
     - not run
     - not run
     - 19,663 cells, die 2,053.44 x 2,864.16 um
     - `placement_02_aspect <placement_02_aspect.rst>`__
