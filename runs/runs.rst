Runs
====

Every run that decided something, in order. Timing is at the slow corner
(ss_100C_1v60, 0.3 ns setup uncertainty, 5% derate, SRAMs' typical view with
10% derate) in the functional mode; hold is at ff_n40C_1v95. Runs up to lane 3
and top 3 have ideal clocks and placement parasitics. Later rows say what
their figures rest on: placement or global-route estimates, or the kit's
extraction as the sign-off command reads it. "Not run" means the stage did
not reach that check.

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
   * - lane 4
     - ``tfm_lane``
     - routed, first sign-off run
     - +0.122 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 1,371 min-area, 1 spacing
     - cell area 347,580 um2
     - `lane_02_route <lane_02_route.rst>`__
   * - lane 5
     - ``tfm_lane``
     - routed again, sign-off runs 2 and 3
     - +0.140 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - cell area 347,655 um2, 54.7% with taps
     - `lane_02_route <lane_02_route.rst>`__
   * - top 4
     - ``tfm``
     - clock tree
     - +0.055 (placement estimate)
     - 0
     - +0.059
     - not run
     - not run
     - 19,674 synthesized cells
     - `top_02_clock_tree_route <top_02_clock_tree_route.rst>`__
   * - top 5
     - ``tfm``
     - global route
     - -0.041 (global-route estimate)
     - -0.041
     - not run
     - 0
     - not run
     - 
     - `top_02_clock_tree_route <top_02_clock_tree_route.rst>`__
   * - lane 6
     - ``tfm_lane``
     - routed a third time, SIGNOFF PASS
     - +0.014 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - cell area 348,130 um2
     - `lane_02_route <lane_02_route.rst>`__
   * - top 6
     - ``tfm``
     - global route, stopped
     - +1.297 after the tree (placement estimate)
     - 0
     - +0.054
     - 117,230 after five iterations (probe)
     - not run
     - register file and distributor held in a north region; wire length +54%
     - `top_03_north_region <top_03_north_region.rst>`__
   * - top 7
     - ``tfm``
     - detailed route at 0 violations, antenna rounds unfinished
     - +1.299 after the tree (placement estimate)
     - 0
     - +0.053
     - 0 (first route)
     - not run
     - column strips 200 um, die 2,173.50 x 2,864.16 um
     - `top_04_wide_strips <top_04_wide_strips.rst>`__
   * - lane 7
     - ``tfm_lane``
     - rebuilt from a clean checkout, SIGNOFF PASS
     - +0.014 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - cell area 348,130 um2, as lane 6
     - `top_05_rebuild <top_05_rebuild.rst>`__
   * - top 8
     - ``tfm``
     - routed, sign-off run (26 pass, 4 fail)
     - -0.762 (sign-off)
     - -1.541
     - -0.002 (sign-off)
     - 0
     - 0; 11 antenna nets
     - cell area 323,625 um2, utilization 71%
     - `top_05_rebuild <top_05_rebuild.rst>`__
   * - lane 8
     - ``tfm_lane``
     - rebuilt with the gate area in its abstract, SIGNOFF PASS
     - +0.014 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - as lane 6
     - `top_06_clock_trim <top_06_clock_trim.rst>`__
   * - top 9
     - ``tfm``
     - detailed route, stopped
     - +0.062 after ``8_hold`` (global-route estimate)
     - 0
     - +0.232 (estimate)
     - 0
     - not run
     - lane gate area and repairs on the final global routes
     - `top_06_clock_trim <top_06_clock_trim.rst>`__
   * - top 10
     - ``tfm``
     - antenna round of detailed routing unfinished; a probe without it routed
       and run through sign-off
     - -0.487 (probe, sign-off)
     - -2.307 (probe)
     - -0.026 (probe, sign-off)
     - 0
     - 0 (probe); 177 antenna nets without the round
     - register trees trimmed at the tree and on global routes
     - `top_06_clock_trim <top_06_clock_trim.rst>`__
   * - lane 9
     - ``tfm_lane``
     - lane 8's database, ``signoff run --record`` with the die-area goal in its limits, SIGNOFF PASS
     - +0.014 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - die 677,710 um2 against the goal of 680,000
     - `top_07_north_strip <top_07_north_strip.rst>`__
   * - top 11
     - ``tfm``
     - global route, stopped with overflow left after 100 extra iterations
     - +0.002 after the tree (placement estimate)
     - 0
     - +0.059
     - 16,007 after five iterations; 1,671 at the end with the lower margins
     - not run
     - die 2,133.48 x 2,986.56 um (1.4:1); control logic fenced into the north
       strip; 340 nets across the north lanes
     - `top_07_north_strip <top_07_north_strip.rst>`__
   * - top 12
     - ``tfm``
     - five-iteration global route
     - not timed
     - not timed
     - not timed
     - 21,061 after five iterations
     - not run
     - as top 11, second placement pass routability-driven
     - `top_07_north_strip <top_07_north_strip.rst>`__
   * - top 13
     - ``tfm``
     - global placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - registers alone fenced; 3,490 nets across the north lanes
     - `top_07_north_strip <top_07_north_strip.rst>`__
   * - top 14
     - ``tfm``
     - global route, stopped with overflow left after 50 extra iterations
     - -1.354 after the tree (placement estimate, ``rst_n`` bypass)
     - -8.827
     - not run
     - 50
     - not run
     - die 2,133.48 x 2,997.44 um (1.405:1, 6.395 mm2), 350.88 um north strip
     - `top_08_strip_height <top_08_strip_height.rst>`__
   * - top 15
     - ``tfm``
     - global route; repair after the antenna round stopped by hand
     - -1.614 after the tree (placement estimate, ``rst_n`` bypass)
     - -12.757
     - not run
     - 0
     - not run
     - as top 14, trunk down the east strip, met1 margin 0.1
     - `top_08_strip_height <top_08_strip_height.rst>`__
   * - top 16
     - ``tfm``
     - global route, trim and hold; detailed route stopped by hand
     - +0.030 after the tree; -1.241 after global route, -0.037 after the
       routed-guide repair
     - -11.431 after global route
     - +0.029 (slow corner, guides)
     - 0
     - not run
     - as top 15, resets held in ``shift`` and the flow's mode; 57 pins
       over slew on the guides (trunk 1.05 ns)
     - `top_08_strip_height <top_08_strip_height.rst>`__
   * - top 17
     - ``tfm``
     - detailed route, stopped in its second iteration
     - -0.106 on the guides (after the routed-guide repair)
     - not timed
     - +0.060 (slow corner, guides)
     - 0
     - 233,086 after the first iteration, 283,780 after the second; 88% of
       those reported lie in the north strip
     - as top 16, trunk turned down the east strip by a buffer of its own
     - `top_08_strip_height <top_08_strip_height.rst>`__
   * - lane ECO 1
     - ``tfm_lane`` with the invalid-delay ECO
     - final, ``signoff run --record``: SIGNOFF PASS
     - +0.009
     - 0
     - +0.060
     - 0
     - clean
     - frozen outline; 69 cells added, 1 removed, 97 nets routed again
     - `lane_eco_diff <lane_eco_diff.rst>`__
   * - top 18
     - ``tfm``
     - detailed route, stopped in its second iteration
     - -0.071 after the tree; -0.521 after global route; -0.664 on the
       guides after the routed-guide repair and its 601 diodes
     - -12.330 after global route
     - +0.039 (slow corner, guides)
     - 0 with margins of 0.1 on met1 and met2; 1,289 with 0.25, 0.15, 0.05;
       6,707 with 0.35, 0.2, 0.1, 0.05
     - 186,486 after the first iteration (89% of those listed in the north
       strip, 110,544 met1 shorts), rising in the second
     - as top 17, density 0.45, one site clear beside the north strip's
       cells; routed-guide repairs in incremental routes of their own
     - `top_08_strip_height <top_08_strip_height.rst>`__,
       `top_09_north_routing <top_09_north_routing.rst>`__
   * - top 19
     - ``tfm``
     - tree, stopped (groups still apart after 25 pad buffers)
     - -4.502 after detailed placement
     - -174.274 after detailed placement
     - not run
     - not run
     - not run
     - as top 18, density 0.35
     - `top_09_north_routing <top_09_north_routing.rst>`__
   * - top 20
     - ``tfm``
     - global route, stopped with overflow
     - -4.803 after detailed placement; -0.475 after the tree
     - -1.771 after the tree
     - not run
     - 10,454 after five iterations with the north strip's margins
     - not run
     - as top 18, routability-driven second placement pass
     - `top_09_north_routing <top_09_north_routing.rst>`__
   * - top 21
     - ``tfm``
     - global placement, stopped (floating-point exception)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as top 20, with the router's congestion estimate
     - `top_09_north_routing <top_09_north_routing.rst>`__
   * - top 22
     - ``tfm``
     - global route, ended with overflow (GRT-0116)
     - -4.742 after detailed placement; -0.615 after the tree
     - -2.684 after the tree
     - not run
     - 2,891 after five iterations; 4,751 at the end of the stage's first
       route
     - not run
     - as top 20, with a channel above ``u_profile_xz0`` and the north
       strip's margins
     - `top_09_north_routing <top_09_north_routing.rst>`__
   * - top 23
     - ``tfm``
     - global route
     - -1.246 after detailed placement; +0.036 after the tree
     - 0 after the tree
     - not run
     - 1,997 after five iterations
     - not run
     - as top 18 (no routability pass), with the channel and the north
       strip's margins, 6 threads
     - `top_09_north_routing <top_09_north_routing.rst>`__
   * - top 24
     - ``tfm``
     - global route, stopped with overflow after the antenna round
     - +0.036 after the tree (run top 23's tree)
     - 0 after the tree
     - not run
     - 205 after five iterations; 0 at the end of the first route; the antenna
       repair's own route of 10,080 nets had not ended when the stage was stopped at 73 minutes
     - not run
     - as top 23, with 0.2 and 0.15 on met1 and met2 in the north strip
     - `top_09_north_routing <top_09_north_routing.rst>`__
   * - top 25
     - ``tfm``
     - global route, stopped on its first route's overflow (GRT-0116)
     - +0.036 after the tree (run top 23's databases, made again unchanged)
     - 0 after the tree
     - not run
     - 210 after 50 iterations; 71 to 113 in probes with 0.1 to 0.15 in the
       north strip
     - 60,444 after the first iteration of a probe's detailed route (P1)
     - as top 24, with the north strip's region kept off the grid's last
       column and row, and diodes only on the guides
     - `top_10_guides <top_10_guides.rst>`__
   * - top 26
     - ``tfm``
     - clock tree; probes of global and detailed route
     - -1.246 after detailed placement; +0.033 after the tree
     - 0 after the tree
     - not run
     - 570 after 30 iterations (probe P4)
     - 68,674 after the first iteration (probe P4)
     - as top 23, with two sites clear beside the north strip's cells
     - `top_10_guides <top_10_guides.rst>`__
   * - top 27
     - ``tfm``
     - clock tree; probes of global and detailed route
     - -1.216 after detailed placement; -0.005 after the tree
     - -0.005 after the tree
     - +0.064 after the tree
     - 85 after 50 iterations (P5); 44 at 0.1 and 0.1 in the north strip (G6)
     - 49,331 after the first iteration (P5)
     - as top 23, at a density of 0.40
     - `top_10_guides <top_10_guides.rst>`__
   * - top 28
     - ``tfm``
     - clock tree, stopped (groups still apart after 26 pad buffers)
     - -1.207 after detailed placement
     - not run
     - not run
     - not run
     - not run
     - as top 23, every cell padded by one site on each side in global
       placement
     - `top_10_guides <top_10_guides.rst>`__
   * - top 29
     - ``tfm``
     - clock tree; probes of global and detailed route
     - -0.868 after detailed placement; +0.024 after the tree
     - 0 after the tree
     - +0.052 after the tree
     - 90 after 50 iterations (P6)
     - 50,577 after the first iteration (P6; 49,331 without the blockage)
     - as top 27, with the column strips' north mouths kept clear in global
       placement
     - `top_10_guides <top_10_guides.rst>`__
   * - lane 10
     - ``tfm_lane``
     - rebuilt from the committed flow of ``fbe668d`` on a new machine,
       routed, ``signoff run --record``: SIGNOFF PASS (28 passed)
     - +0.014 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - die 677,710 um2; every recorded figure equal to lane 9's
     - `top_11_region_rows <top_11_region_rows.rst>`__
   * - top 30
     - ``tfm``
     - detailed route, stopped in its tenth iteration
     - -1.216 after detailed placement; -0.005 after the tree; -0.578 after
       the global-route stage; -0.745 after the routed-guide stage
       (global-route estimates)
     - -0.005 after the tree; -15.959 after the global-route stage
     - +0.064 after the tree; +0.071 after the routed-guide stage
     - 0 after every route of both stages (margins 0.3 and 0.2 on the whole
       die); 42 with the north strip's region (probe on its placement)
     - 60,822 after the first iteration, 19,128 after the ninth (9% an
       iteration)
     - the flow of ``8439ee8`` from a clean build folder, lane rebuilt with it
     - `top_11_region_rows <top_11_region_rows.rst>`__
   * - top 31
     - ``tfm``
     - detailed route, stopped after its second iteration
     - -0.819 after detailed placement; +0.044 after the tree; -0.975 after
       the global-route stage; -0.986 after the routed-guide stage
       (global-route estimates)
     - -54.094 after detailed placement; -9.025 after the global-route stage
     - +0.052 after the tree; +0.169 after the routed-guide stage
     - 0 after every route of both stages
     - 62,029 after the first iteration, 50,162 after the second
     - as top 30, with the ``axi_*`` pins over the profile column (not kept)
     - `top_11_region_rows <top_11_region_rows.rst>`__
   * - top 32
     - ``tfm``
     - global placement, stopped (GPL-0305)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - as top 30, with a fenced column for each bit of the element table
       (not kept)
     - `top_12_element_table <top_12_element_table.rst>`__
   * - top 33
     - ``tfm``
     - detailed placement; global-route probe, stopped
     - -1.244 after detailed placement
     - -42.751 after detailed placement
     - not run
     - overflow left after 27 extra iterations
     - not run
     - as top 30, with each bit's cells scaled into a column of its own
       after global placement (not kept)
     - `top_12_element_table <top_12_element_table.rst>`__
   * - top 34
     - ``tfm``
     - detailed placement; global-route probe, stopped
     - -4.406 after detailed placement
     - -98.792 after detailed placement
     - not run
     - overflow left after 18 extra iterations
     - not run
     - as top 30, with a fenced band for each bit over the whole north
       region (not kept)
     - `top_12_element_table <top_12_element_table.rst>`__
   * - top 35
     - ``tfm``
     - detailed placement; global-route probe
     - -0.840 after detailed placement
     - -1.967 after detailed placement
     - not run
     - 5,523 after three iterations (top 30's placement: 147)
     - not run
     - as top 34, with the bands at the top of the strip and the north
       region beneath them (not kept)
     - `top_12_element_table <top_12_element_table.rst>`__
   * - top 36
     - ``tfm``
     - detailed placement; global-route probe
     - -0.960 after detailed placement
     - -44.506 after detailed placement
     - not run
     - 7,296 after three iterations
     - not run
     - as top 30, without the north region (not kept)
     - `top_12_element_table <top_12_element_table.rst>`__
   * - top 37
     - ``tfm``
     - detailed placement; probes of global and detailed route
     - -0.990 after detailed placement
     - -12.144 after detailed placement
     - not run
     - 395 after three iterations, 0 after 15 extra
     - 53,995 after the first iteration, 44,632 after the second (top 30's
       placement: 53,507 and 42,308)
     - as top 30, with the column above ``u_profile_xz0`` added to the north
       region (not kept)
     - `top_12_element_table <top_12_element_table.rst>`__
   * - top 38
     - ``tfm``
     - detailed placement; global-route probe
     - -1.096 after detailed placement
     - -2.617 after detailed placement
     - not run
     - 131,430 after three iterations
     - not run
     - as top 30, with the element table's bit slices fenced beside the
       upper lanes in the column strips (not kept)
     - `top_12_element_table <top_12_element_table.rst>`__
   * - top 39
     - ``tfm``
     - detailed placement; probes of global and detailed route
     - -1.213 after detailed placement
     - -41.129 after detailed placement
     - not run
     - 0 after 9 extra iterations of the probe
     - 54,456 after the first iteration, 40,490 after the second
     - as top 30, with every north member padded in detailed placement
       (kept)
     - `top_12_element_table <top_12_element_table.rst>`__
   * - top 40
     - ``tfm``
     - detailed placement; probes of global and detailed route
     - -1.225 after detailed placement
     - -5.063 after detailed placement
     - not run
     - 0 after 5 extra iterations of the probe
     - 21,786 after the first iteration, 10,628 after the second
     - as top 30, with the table's AXI read taken out of the RTL, a
       measurement that breaks the function (not kept)
     - `top_12_element_table <top_12_element_table.rst>`__
   * - top 41
     - ``tfm``
     - detailed placement; probes of global and detailed route
     - -2.251 after detailed placement
     - -64.923 after detailed placement
     - not run
     - 0 after 6 extra iterations of the probe
     - 16,366 after the first iteration, 7,130 after the second
     - as top 30, with the element-data multiplexer taken out of the RTL, a
       measurement that breaks the function (not kept)
     - `top_12_element_table <top_12_element_table.rst>`__
   * - top 42
     - ``tfm``
     - GDS; ``signoff run`` without ``--record``
     - -0.841 after detailed placement; -0.007 after the tree; -0.643 after
       the global-route stage; -0.284 after the routed-guide stage
       (global-route estimates); -0.328 in sign-off
     - -55.884 after detailed placement; -0.007 after the tree; -28.423
       after the global-route stage; -3.359 in sign-off
     - +0.050 after the tree; +0.110 after the routed-guide stage; passes
       in sign-off at both corners
     - 0 after every route of both stages
     - 22,261 after the first iteration, 0 after the fourteenth; 3 nets
       over the antenna ratio
     - the flow of ``d880991``, the element table with one read
       multiplexer; 17,936 cells synthesized
     - `top_13_shared_read_port <top_13_shared_read_port.rst>`__
   * - top 43
     - ``tfm``
     - routed and repaired database (no final views)
     - -0.841 after detailed placement; -0.473 after the routed-guide
       stage; -0.636 routed (extracted); -0.276 after the repair
     - -55.884 after detailed placement; others not read
     - +0.381 after the routed-guide stage; after the repair +0.214 at ss,
       +0.048 at ff
     - 0
     - 22,110 after the first iteration, 0 after the eleventh; 0 nets over
       the antenna ratio after one antenna buffer
     - run top 42's placement with the reset ports buffered and the scan
       stitching fixed; trim at 0.3 ns; the repair in the flow
     - `top_14_burn_down <top_14_burn_down.rst>`__
   * - top 44
     - ``tfm``
     - detailed route; the repair's setup step in a build clone
     - -0.630 after detailed placement; -0.200 after the routed-guide
       stage; -0.267 routed; -0.461 after the repair's setup step
     - -29.193 after detailed placement; others not read
     - not read after the repair
     - 0
     - 21,808 after the first iteration, 0 after the 26th
     - as top 43 with buf_4 port buffers (not kept)
     - `top_14_burn_down <top_14_burn_down.rst>`__
   * - top 45
     - ``tfm``
     - GDS; ``signoff run --record`` of ``tfm`` and ``tfm_eco``
     - -0.630 after detailed placement; +0.103 after the tree; -0.242 after
       the routed-guide stage; -0.333 routed; +0.005 after the repair;
       +0.137 worst in sign-off (all corners pass)
     - -29.193 after detailed placement; 0 in sign-off
     - -0.159 at ss and -0.031 at tt in sign-off on ``axi_phase``; ff passes
     - 0 after every route
     - 21,684 after the first iteration, 0 after the eleventh; 0 nets over
       the antenna ratio after four antenna buffers; DRC and LVS pass in
       sign-off
     - the flow of ``e94ccf3``: split at 0.4 ns, buf_4 port buffers, the
       repair with 20% slew margins; 6.395 mm2 die
     - `top_14_burn_down <top_14_burn_down.rst>`__
   * - top 46
     - ``tfm``
     - the routed-database repair's new extraction step on a copy of run
       top 45's repaired database, four tries (a to d); final views;
       ``signoff run --only slack,electrical``
     - +0.006 in the step's check; +0.151 in sign-off (try d)
     - 0
     - +0.134 ss and +0.050 ff in the step's check; +0.048 in sign-off;
       ``axi_phase`` +0.277 ns in the step's session
     - 0
     - 0 after each try's routes; slew pins at ss: 83 (a), 3 (b), 11 (c),
       0 (d)
     - try d: 13 buffers, 12 drivers made buf_16, one port buffer changed,
       1,973 nets routed again
     - `top_15_extracted_repair <top_15_extracted_repair.rst>`__
   * - lane 11, top 47
     - ``tfm_lane``, ``tfm``
     - ``make signoff`` with an empty build folder (clone of ``6bcd992``,
       brought to ``809c52a`` before the repair); ``signoff run --record``
       on all four configurations
     - lane +0.014, top +0.151 (sign-off)
     - 0
     - lane +0.060, top +0.048 (sign-off)
     - 0
     - 0; DRC and LVS pass at both levels
     - SIGNOFF PASS ``tfm_lane``, ``tfm``, ``tfm_lane_eco``; SIGNOFF OPEN
       ``tfm_eco`` (frozen, ``tool:`` row)
     - `top_15_extracted_repair <top_15_extracted_repair.rst>`__
   * - lane 12, top 48
     - ``tfm_lane``, ``tfm``
     - ``make signoff`` of ``af6f763`` in a fresh clone with an empty build
       folder, then ``make handoff``; ``signoff run --record`` and
       ``--release`` on all four configurations
     - lane +0.014, top +0.151 (sign-off)
     - 0
     - lane +0.060, top +0.048 (sign-off)
     - 0
     - 0; DRC and LVS pass at both levels
     - dies 677,710 um2 (lane) and 6.395 mm2 (top); SIGNOFF PASS
       ``tfm_lane``, ``tfm``, ``tfm_lane_eco`` (also with ``--release``);
       SIGNOFF OPEN ``tfm_eco`` (frozen, ``tool:`` row), FAIL with
       ``--release``
     - `top_16_release <top_16_release.rst>`__
