Runs top 30 and 31: the north strip's region and its bottom gcell row
======================================================================

Run top 30 is the flow of ``fbe668d`` built again on a new machine from the
committed files: the lane from synthesis to its views (the build that the top
reads; ``signoff run signoff/tfm_lane.toml --record`` then gave SIGNOFF PASS
on it with every recorded figure equal to lane 9's, run lane 10) and the top to its
tree, at 6 threads; its later stages ran with the changes described below
(``04f2996`` and ``8439ee8``). Up to the tree its figures equal run top 27's: setup after detailed
placement -1.216 ns (TNS -40.928 ns), after the tree -0.005 ns, hold
+0.064 ns. The probes below ran on its databases from scripts under
``/var/cache`` that are not part of the repository: global routes with
``-allow_congestion`` and the margins given, on 6 threads (3 for the capacity
probes), without repair or diodes.

``runs/tfm_placed_top30.png`` is run top 30's placed top, written by
``make build/tfm/reports/placed.png`` (``flow/top/image.tcl``) and scaled to
400 pixels wide with 32 colours by ImageMagick's ``convert``. The north
strip's cells lie between x 300 and 1,950 um, densest over the column.

Where the overflow came from
----------------------------

The flow of ``fbe668d`` gave the north strip (from the highest macro edge,
y = 2,641.12 um, to the die's top) margins of 0.2 on met1 and 0.15 on met2
through ``set_global_routing_region_adjustment``, and 0.1 on both elsewhere.
On run top 30's detailed placement, 50 iterations of that route left 42 over
capacity, 31 gcells in the report: all but two at the east column strip's
north end, in the gcell row y 2,635.8 to 2,642.7 um (the row that holds the
band's top edge), and a few in the two gcell columns over ``u_lane1``'s
north-west corner that ``frame_s1`` and ``frame_s2`` bits cut through on
their way from the frame registers above ``u_lane1`` to the strip::

    violation type: Vertical congestion
        srcs: net:frame_s1\[14\] net:frame_s1\[2\] net:frame_s1sq\[5\] net:frame_s2\[4\] ...
        comment: capacity:6 usage:10 overflow:4
        bbox = (1449.0000, 2635.8000) - (1455.9000, 2642.7000) on Layer -

The reported vertical capacity of that row was 8 or 9 (6 where a met4 strap
passes). The same placement routed with the margins alone, no region, and no
extra iterations (probe cap_flow) reports 20 or 21 for the same gcells (14
under a strap), and with met4 (cap_m2) or met2 (cap_m4) taken out almost
wholly, met2 alone gives 16 (12 under a strap) and met4 alone 8 or 9 (6 under
a strap). So in the region's bottom row met2 had all but vanished, while the
shapes in that box are only the regular grid (met4 straps every 27.6 um, the
rail vias' met2 and met3 pads under them, the met1 rails; probe mouth.tcl on
``3_pdn.odb``).

The cause is in the router. ``GlobalRouter::computeRegionAdjustments`` (read
in OpenROAD's source, not traced in the binary) gives every edge of the
region's first and last gcell row and column the capacity
``edge capacity - reduce x (1 - adjustment)``, where ``reduce`` is the number
of tracks from the region's corner to the edge of a gcell-sized box around it,
instead of ``edge capacity x (1 - adjustment)``. With 0.15 on met2 and a
``reduce`` of a whole gcell (15 tracks), 13 - 12.75 leaves the one track that
the router keeps as a floor: the 1 + 8 = 9 above. Where the region reached the
grid's last column and row, whose edges have capacity 0, the same formula went
below zero, which is what GRT-0113 and GRT-0114 reported as 65,532 in runs
top 22 to 24. Starting the region a gcell row higher (probe G8 of run top 27)
only moved the crippled row up, across the same wires, and the soft blockage
of run top 29 could not help, since cells were never the cause.

Margins for the whole die
-------------------------

Without a region, the margins are set on the whole die. 50 iterations on run
top 30's tree:

.. list-table::
   :header-rows: 1

   * - probe
     - met1, met2, met3, met4
     - overflow
     - wire (m)
   * - glob_A
     - 0.2, 0.15, 0, 0
     - 0 (after 6 extra iterations)
     - 4.135
   * - glob_B
     - 0.25, 0.2, 0, 0
     - 0 (after 8)
     - 4.166
   * - glob_D
     - 0.3, 0.2, 0, 0
     - 0 (after 11)
     - 4.200
   * - glob_C
     - 0.35, 0.2, 0.1, 0.05 (the 1.32:1 die's)
     - overflow left after 37 extra iterations (stopped)
     - not reached

The flow takes 0.3 and 0.2 (``flow/top/route_layers.tcl``), the highest set
that routed without overflow, since the detailed router's violations in the
north strip were met1 shorts (runs/top_10_guides.rst).

Run top 30's route
------------------

With the margins of ``04f2996`` the global-route stage ran through for the
first time on the 1.4:1 die, in 288 s: no overflow after the first route,
after repair (7 buffers), after the antenna round (3,340, 702, 229, 82 and 59
diodes in five iterations) and after repair with the diodes (372 buffers,
2,337 cells resized)::

    Total          1921136        518781           27.00%             0 /  0 /  0
    8_global_route: worst setup slack -0.578 ns, TNS -15.959 ns

The clock trim on the guides split 11 register-tree leaf nets (setup
-0.572 ns). The routed-guide stage's fast pass put in 2 hold buffers; its
slow pass then stopped in the first timing-repair move::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net29145. The following pins are not covered: rebuffer35073/A .
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (155, 67) usage=65534 limit=3200

A copy of the stage with ``-skip_buffering`` stopped the same way on a buffer
of the repair before it (``wire35126/A``). ``8439ee8`` leaves out the
stage's own incremental route around timing repair and routes every net
again after it; the stage then ends in 322 s with setup -0.745 ns on the
global-route estimate, hold +0.071 ns, and 19 nets over the antenna ratio on
the guides after 234 diodes (310 before). The worst setup paths on that
estimate are the AXI read path (``axi_araddr[2]`` to ``axi_rdata[20]_reg``,
-0.699 ns, through 17 wire buffers after the read multiplexer) and the core
reset synchronizer's fan-out (``u_core_reset_sync.second_q_reg`` to
``u_distributor.credit_return_q[0]_reg``, -0.701 ns, 21 buffers); TNS
-14.57 ns.

The detailed router (14 threads) went on as follows; it was stopped in its
tenth iteration, since its rate had fallen to 9% an iteration and each
iteration took longer, so that 30 iterations and the stage's antenna rounds
would not have ended in time to be judged::

    iteration      0       1       2       3       4       5       6       7       8
    violations  60,822  48,470  47,507  34,400  28,298  25,296  22,979  21,137  19,128
    minutes        5.4     5.2     5.5     8.9     7.7     7.0    10.1     8.1    14.5

The first iteration's violations were 23,044 met1 shorts and 12,792 met3
shorts among others, much as probe P1 (60,444) and more than P5 (49,331). Probe
T2 of run top 27 (the tree's netlist alone, the region's margins) had fallen
to 9,867 by iteration 6, where this run stood at 22,979.

Two probes at 7 threads split the difference (two iterations each):

.. list-table::
   :header-rows: 1

   * - probe
     - database, margins
     - iteration 0
     - iteration 1
   * - dr_a
     - run top 30's ``8_hold.odb`` with its 5,923 diodes taken out; 0.3, 0.2
     - 58,812
     - 45,328
   * - dr_c
     - run top 30's tree (``7_cts.odb``); 0.3, 0.2
     - 54,428
     - 41,805
   * - T2 (run top 27)
     - the same tree; the region's 0.2 and 0.15, 0.1 and 0.1 elsewhere
     - 50,093
     - 33,223

So the diodes cost little (58,812 against 60,822), the repairs and the
routed-guide stage's changes about 8% (58,812 against 54,428), and the
margins of 0.3 and 0.2 more than that: on the same tree the first iteration
was 9% higher than T2's and the second 26% higher. Other margins on run top 30's ``8_hold.odb`` (the full netlist with its
diodes), 7 threads:

.. list-table::
   :header-rows: 1

   * - probe
     - met1, met2 (none above)
     - global-route overflow after 50 iterations
     - detailed route, iteration 0
   * - dr_e2
     - 0.1, 0.1
     - 0
     - 90,749
   * - dr_e1
     - 0.2, 0.15
     - 0
     - 72,405
   * - run top 30
     - 0.3, 0.2
     - 0
     - 60,822 (14 threads)
   * - glob_F2
     - 0.35, 0.25
     - 76
     - not run
   * - glob_F1
     - 0.4, 0.2
     - 88
     - not run

Lower met1 margins put more wire on met1 over the register file and raise
the count, and higher ones no longer route globally, so on this placement
the margins of ``04f2996`` are the best of those tried and are kept. What
T2's region did better than dr_c on the same tree is not known: its margins
differed in the north strip's bottom row and outside the strip, and it ran
at 8 threads, not 7. In dr_c's report 95% of
the violations lie in the north strip, 86% of them between x 300 and 1,500 um,
over the register file and the element table; the rest of the die routes.

Run top 31: the AXI port over the column
----------------------------------------

Run top 31 is run top 30's flow in a build clone with one change that was not
kept: ``flow/top/pins.tcl`` held the 108 ``axi_*`` pins to the north edge over
the profile column (x 826.62 to 1,306.40 um), the middle of the register
file, where run top 30's ``axi_rdata`` pins and registers had gone to
x 1,760 um. Setup after detailed placement was -0.819 ns (TNS -54.094 ns;
run top 30 -1.216 ns), after the tree +0.044 ns (hold +0.052 ns), but
-0.975 ns after the global-route stage and -0.986 ns after the routed-guide
stage (run top 30: -0.578 and -0.745 ns), still on the AXI read path
(``axi_araddr[3]`` to ``axi_rdata[24]_reg``, 17 wire buffers), whose read
multiplexer itself spans the register file. Both stages routed without
overflow. The detailed router's first iteration left 62,029 violations
(run top 30: 60,822) and its second 50,162 (48,470), and the run was then
stopped. So moving the port does not cure the read path, whose length is the
register file's width in the strip, and does not change the detailed
router's count; it was not kept.

What is next
------------

The rest of the die routes; the north strip's part over the register file and
the element table does not converge at a usable rate with any margin that
routes globally. The through traffic of the strip (about 1,000 nets across
each vertical line over the column) and the register file's pins share met1
to met3 there, so the next change is to the strip's placement or to the nets
that cross it, judged by the detailed router's first iterations and rate, not
by the global route alone. Two sites of padding (run top 26) made it worse.

What was not run
----------------

No full detailed route, no antenna round after it, no final stage, no
sign-off of the top. The probes ran outside the flow and are not repeated by
``make``.
