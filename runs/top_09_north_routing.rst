Runs top 18 to 24: why the 1.4:1 top does not route in detail
================================================================

Runs top 18 to 24 look for the cause of the detailed router's failure on the
1.4:1 floorplan (runs top 17 and 18) and try three fixes at placement and
global route. They were made in build clones at 8 threads (6 for tops 23 and 24),
from the flow of ``4bbd488`` with the changes that each row names.

Run top 18, continued: the routed-guide stage
---------------------------------------------

The stage had stopped with GRT-0228 (an edge usage of 65,535) in the first
move of the slow corner's timing repair, inside one incremental route that
also held the hold buffers, the rerouted detours and ``repair_design``. With
each of these in an incremental route of its own (``flow/top/route_hold.tcl``
since ``4bbd488``) the stage ran to its end in 92 s::

    route hold: repair_timing on the final routes
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.996 |      -18.0 |      -16.7 |     64 | axi_rdata\[11\]_reg/D
        final |      55 |     110 |       68 |      0 |    15 |    +0.0% |   -0.002 |      -10.9 |       -0.0 |      1 | u_tile_streamer.free_q\[2\]_reg/D
    route hold: 541 nets over the antenna ratio before diode repair, 1 after
    worst slack min 0.039
    worst slack max -0.664

The 601 diodes that the last antenna repair put on the guides cost 0.66 ns of
setup again; that is for the routed-database ECO to mend, and was not taken
further here.

Run top 18, detailed route
--------------------------

The detailed route did not converge::

    [INFO DRT-0199]   Number of violations = 186486.        (iteration 0)
        Completing 50% with 195520 violations.               (iteration 1, stopped)

A one-iteration route of the same database with ``-output_drc`` lists
25,052 violations (the report keeps a sample of each kind): 22,215 of them
(89%) lie in the north strip, above all between x 600 and 1,000 um. By layer::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
    Metal Spacing        0      0   9626      0   5139      0   1937      0    674      0    257
    Short                0      0 110544    297  41480     26   9612     14   1905    115    260
    Total wire length on LAYER met1 = 1313986 um.       (of 3,649,127 um)

The shorts are between signal nets, most of them repair buffers' nets
(``netNNNNN``) and the element table's (``u_register_file.element_q[..]``).
With the global route's margins at 0.1 on met1 and met2 and none above (since
``fb61436``), the guides had put 36% of the wire on met1, which the detailed
router cannot use at that density. The global route had no overflow only
because those margins promised the tracks.

Global routes of run top 18's tree with the margins of other runs
-----------------------------------------------------------------

A global route of run top 18's ``7_cts.odb`` alone, 50 iterations and
``-allow_congestion``:

.. list-table::
   :header-rows: 1

   * - margins on met1 to met4
     - overflow at the end
     - where
   * - 0.1, 0.1, 0, 0 (the flow's)
     - 0
     - (run top 18's stage)
   * - 0.25, 0.15, 0.05, 0
     - 1,289 (23 min 38 s)
     - 525 in the north strip; 702 in gcells over ``u_profile_xz0`` with no
       capacity, on 25 nets that the router took across the macro
       (``clock_trunk_north`` and ``clknet_0_axi_clk`` among them), between
       y 2,400 and 2,643 um
   * - 0.35, 0.2, 0.1, 0.05 (the 1.32:1 die's)
     - 6,707
     - (not mapped)

So the north strip above the column, where everything that runs north and
south turns into the two column strips, is short of tracks at any margin the
detailed router can meet.

Run top 19: density 0.35
------------------------

Spreading all cells to a density of 0.35 spread the north strip's cells over
its full width, and the AXI read path then crossed it: setup -4.502 ns after
detailed placement (run top 18: -0.773 ns), on ``axi_araddr[4]`` to
``axi_rdata[11]_reg`` through 21 wire buffers. The tree stage stopped (``cts:
groups still apart after 25 pad buffers``). Dropped.

Run top 20: routability-driven placement
----------------------------------------

The second (timing-driven) pass of global placement also ran
routability-driven, with margins of 0.25, 0.15 and 0.05 for its congestion
estimate. It spread the north strip evenly, its cell area per 100 um of
width falling to 0.15 to 0.45 of the strip (run top 18: 0.01 to 0.53, with
0.46 to 0.53 over the column). Setup was -4.803 ns after detailed placement
and -0.475 ns after the tree (run top 18: -0.071 ns). Its global route with
0.25, 0.15 and 0.05 had not removed the overflow after three rounds of 50
extra iterations, the router dropping one clock net's non-default rule a
round, and was stopped after 25 minutes.

Run top 21: the same with the router's estimate
-----------------------------------------------

``-routability_use_grt`` stopped global placement in its timing-driven pass
with a floating-point exception (``gpl::TimingBase::executeTimingDriven``).

Margins by region
-----------------

``flow/top/route_layers.tcl`` keeps the margins of 0.1 on met1 and met2
elsewhere and gives the north strip those of the 1.32:1 die on met1 and met2
(0.35 and 0.2), through ``set_global_routing_region_adjustment`` over the
core above the highest macro edge. Five iterations of a global route with
``-allow_congestion`` on run top 20's tree left 10,454 over capacity, 3,993 of
them in the north strip and 5,229 in gcells over the column's macros. That
route reported 5,057,176 met2 resources (534,347 in the same route of run top
22 below, whose region starts 2.38 um lower), which was not looked into.

Run top 22: a channel above ``u_profile_xz0``
---------------------------------------------

The profile macros share the lane band with four equal gaps instead of three,
the fourth above ``u_profile_xz0`` (``gap = (band - 4 x 397.5) / 4``,
137.66 um), so that the nets that turn from the north strip into the column
strips, and the macro's own top-edge pins (``dout1``, ``clk1``), have a
135 um channel of every layer across the column. With the routability-driven
placement of run top 20 and the margins by region, five iterations left 2,891
over capacity (against 10,454 without the channel): 1,326 in the north strip
and 1,432 in gcells over ``u_lane1``'s north-west corner, between x 1,400 and
1,800 um. The stage's own first route (50 iterations, then further rounds as
the router dropped two clock nets' non-default rules) ended with more, and the
stage stopped on it::

    met1            565904        183295           32.39%             3 /  1 / 1960
    met2            534347        210351           39.37%             1 /  2 / 1914
    met3            478139        158428           33.13%             4 /  1 / 649
    [ERROR GRT-0116] Global routing finished with congestion.

Run top 23: the channel with the plain placement
------------------------------------------------

Run top 22's floorplan and margins by region, with the placement of run top
18 (density 0.45, no routability pass), at 6 threads. Setup was -1.246 ns
after detailed placement and +0.036 ns after the tree. Five iterations of a
global route with ``-allow_congestion`` on its tree::

    met1            566006        137976           24.38%             3 /  1 / 391
    met2            534347        167522           31.35%             1 /  3 / 527
    met3            478139        121007           25.31%             3 /  1 / 618
    met4            339591         69477           20.46%             1 /  3 / 389
    met5             78369         11836           15.10%             2 /  0 / 72

1,997 over capacity, 1,883 of them in the north strip between x 1,000 and
1,600 um, over the column, and 54 on ten nets across macros (against 1,432
over ``u_lane1`` in run top 22).

``make check-top`` on run top 23's placement: 48 checks, 0 missed (profile
gaps of 137.66 um between the memories, the fourth above ``u_profile_xz0``).
Its placed picture is ``runs/tfm_placed_channel.png``.

Run top 24: lighter margins in the north strip
----------------------------------------------

Run top 23's tree with 0.2 and 0.15 on met1 and met2 in the north strip
(0.1 on both elsewhere), five iterations and ``-allow_congestion``::

    met1            595400        144937           24.34%             1 /  0 / 27
    met2            545536        163166           29.91%             0 /  1 / 33
    met3            478139        112345           23.50%             2 /  0 / 81
    met4            339591         63533           18.71%             1 /  2 / 51
    met5             78369         11126           14.20%             1 /  0 / 13

205 over capacity, against 1,997 with 0.35 and 0.2. The global-route stage
with these margins (``flow/top/route_layers.tcl``) then ran on run top 23's
tree at 6 threads. Its first route, 50 iterations, ended with no overflow
in 4 min 48 s::

    met1            595400        147562           24.78%             0 /  0 /  0
    met2            545536        162498           29.79%             0 /  0 /  0
    Total          2037035        500466           24.57%             0 /  0 /  0

``repair_design`` on the route's parasitics then reported GRT-0232
(congestion too high) from the incremental routes of the nets it changed, so
the stage now repairs on placement parasitics and routes every net again
after the repair. By mistake, that version and two earlier ones ran at the
same time in one build folder for about half an hour, writing one log, until
the two older ones were stopped; figures after the first route come from the
newest alone. Its antenna round found 1,564 nets over the ratio, put in 900
jumpers on 803 nets and then 2,090 diodes, and routed the 10,080 nets that
they touched again in one incremental route, which began dropping clock nets'
non-default rules to remove its overflow (GRT-0273) and had not ended when it
was stopped after 73 minutes of the stage; the full route after the antenna
round never started. There was no routed-guide stage and no detailed
route. Whether the detailed router meets these margins in the north strip
is what the next route has to show; run top 18's met1 shorts came at 0.1.

How full the north strip is
---------------------------

On run top 23's tree, 960, 998 and 980 nets with a pin in the north strip
cross the vertical lines x = 800, 1,066 and 1,300 um (the bounding boxes of
their pins, from ``7_cts.odb``). Across the strip's 350.88 um, met1 has
about 1,030 tracks (670 at a margin of 0.35), met3 516 and met5 about 100
less the straps, so every such line through the column's width is about
three quarters full before a net turns or a pin is reached. The strip's
horizontal half-perimeter wire is 1.04 m and its vertical 0.46 m. Spreading
along the strip (run top 19) cost the AXI read path over 4 ns, and the
routability pass (runs top 20 and 22) moved the overflow rather than
removing it. The strip needs fewer east-west nets over the column or more
height, and neither was tried in this series. Synthesis is flat, so most of
those nets' cells carry no module name, and their share by module was not
measured.

What was not run
----------------

No detailed route of runs top 19 to 24 was made, and no routed-guide stage
after run top 18's. The stage's own global route of run top 23 (0.35 and 0.2
in the north strip) still had overflow after 50 extra iterations and a
second round with one clock net's non-default rule dropped, and was stopped.
