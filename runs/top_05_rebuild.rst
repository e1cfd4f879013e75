Both levels rebuilt, top routed again
=====================================

Both levels were built again from a clean checkout with ``make``. The lane
came out exactly as before: ``signoff run signoff/tfm_lane.toml`` gave SIGNOFF
PASS with the figures of run lane 6 (setup +0.014 ns, hold +0.060 ns, power
54.9 mW), and ``runs/signoff.csv`` did not change. The top was taken through
the flow again with three changes that the first sign-off run of the top (run
top 7) called for.

Lane abstract
-------------

Sign-off failed ``macros`` on run top 7 because the lane's LEF differed from
the one in the top's database. The abstract's obstructions bloat to the extent
of the lane's shapes, and one routed wire
(``u_probe.legs_pipe[1][46]``) runs 0.43 um below the bottom rail::

    placed and post-tree abstracts   RECT  4.6 5.2 642.16 1050.16 ;
    routed abstract                  RECT  4.6 4.77 642.16 1050.16 ;

The top reads the placed lane's abstract at floorplan and keeps it. Every
abstract now carries the whole outline (0, 0 to 642.16, 1,055.36 um) on each
of its seven occupied layers, so all three are identical. No lane pin lies on
the three widened edges, and no top supply wire lies in the widened bands
(checked on the placed top).

Global route
------------

The wider obstructions take about 10 um of routing from each channel between
lanes. The first route of the stage still had no overflow, but the full route
after repair (2,490 + 1,134 + 656 + 537 + 550 diodes, 525 buffers) ended with
15 gcells over capacity after 50 extra iterations::

    met3            392566         72133           18.37%             2 /  1 /  7
    met4            269688         54577           20.24%             0 /  2 /  8
    Total          1654516        377791           22.84%             2 /  3 / 15
    [ERROR GRT-0116] Global routing finished with congestion.

The spots are single gcells in the column strips, on clock and register-file
nets. With 100 extra iterations the route ends with none, and setup on the
global-route estimate is 0.000 ns (TNS 0). A trial with the met4 margin taken
from 0.05 to 0 also routed with no overflow; it was not adopted, since the
margins were set for detailed routing (run top 7).

Hold on global routes
---------------------

In run top 7, hold was repaired after the tree on placement estimates only,
and the routed top missed it on eight element-table scan-data paths (-0.232 ns
at the fast corner in flat timing, -0.399 ns at the slow corner in sign-off).
A new stage, ``8_hold``, repairs hold with global-route parasitics, the fast
corner and then the slow corner, each in a session of its own::

    fast   before  -0.208 ns (10 endpoints, element_q[20][24]_reg/SCD worst)
           after   +0.071 ns, 10 hold buffers
    slow   before  +0.232 ns, nothing to repair

Detailed route
--------------

Detailed routing at 14 threads reached no violations in the main route
(about 18 minutes), and three antenna rounds each routed back to none. The
stage took 5,925 s::

    after the main route     456 nets over the antenna ratio
    after round 1             60
    after round 2             16
    after round 3             11

The later part of each round runs the router's guide-tile iterations on one
thread, about 7 minutes each, which is where most of the stage's time goes.
The final stage reports setup -0.753 ns (TNS -0.829 ns) and utilization 71%.

Sign-off
--------

``signoff run signoff/tfm.toml --record`` on the routed top: SIGNOFF FAIL
with 26 checks passed and 4 failed, against 23 and 8 in run top 7. DRC, LVS,
routing, equivalence, gate simulation, coverage and mutants pass as before.
Structure and crossings now pass with the entries for the constant response
bits and the scan data into the lanes, and macros passes with the new
abstract. The misses, each a row in ``signoff/pending``::

    FAIL  antenna      11 nets break an antenna rule: net19296 on met2 at _18534_/B2 (ratio 758.35,
                       at most 400.00), ..., net26912 on met3 at u_lane0/job_ex[13] (ratio 4753.60,
                       at most 2773.88) and 8 more
    FAIL  electrical   slew/func/ss_100C_1v60: 883 pins over; worst _24955_/A 2.372 ns (at most 0.5)
                       capacitance/func/ss_100C_1v60: 5 pins over; worst place22616/X 479.8 fF
    FAIL  slack        setup/func/ss_100C_1v60: -0.76179 ns, element_index[0]_reg/Q to
                       g_column[0].u_column.top_job_ez[9]_reg/D; 7 of 8732 endpoints miss
                       hold/func/ss_100C_1v60: -0.002411 ns, prof_data[22] to load_xz[22]_reg/D
                       setup/shift/ss_100C_1v60: -0.24935 ns, rst_n to u_tile_streamer.queue_write_q[2]_reg/D
    FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 0.64772 ns (at most 0.5)
                       port_skew/func/ss_100C_1v60/axi_clk: 0.64509 ns (at most 0.6)
                       slew/func/tt_025C_1v80: 578.24 ps (at most 150), load_tangent[22]_reg/CLK

The worst setup path crosses the west column strip through five wire
repeaters, and its launch leaf is 0.68 ns later than its capture leaf. The
worst slew pin sits on ``net22626``, a buf_4 driving one inv_8 0.27 mm away,
which detailed routing took 2.3 mm round (1.0 mm of it on met1). On the
global routes the flow's estimate had setup at 0.000 ns, so the loss comes
from the detailed routes and the antenna rounds.

Nine of the eleven antenna misses are at lane input pins. The top's
database and the lane's abstract give each lane input 0.06 um2 of gate area,
while each input drives one buf_4 input of 0.2475 um2 inside the lane. On a
copy of the database after round 1, the true area cleared 33 of 38 such nets
(60 nets before, 27 after), and a further diode repair on the global routes
of ``8_hold.odb`` took the count there from 399 to 8. Neither change is in
this run.

Own checks
----------

All on the final netlists and SPEFs of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/flat_timing.sh``
     - FAIL: setup -0.753 ns func slow (25 endpoints, TNS -3.027 ns) and
       -0.370 ns shift slow (5 endpoints); hold +0.119 ns slow and +0.060 ns
       fast in both modes
   * - ``scripts/clock_insertion.sh``
     - FAIL: slow corner insertion 5.156 ns (limit 6.0), lane 2.042 ns
       (limit 3.5), skew 1.532 ns (limit 0.7); fast corner skew 0.476 ns.
       Spread inside the core tree 1.227 ns, AXI tree 1.133 ns
   * - ``scripts/scan_shift.sh``
     - PASS at both levels (lane in 49 s, top with all 20 chains in 167 s)
   * - ``scripts/xprop.sh``
     - PASS
   * - ``scripts/ir_drop.sh``
     - PASS: top plus lane 0.591% on VPWR and 0.588% on VGND (limit 3%), at
       the assumed activity of 0.2

The worst paths of each group in flat timing (``build/flat_timing/*/setup.rpt``
and ``hold.rpt``)::

    func_slow setup  -0.753  element_index[0]_reg -> g_column[0].u_column.top_job_ez[9]_reg
                     -0.414  axi_araddr[3] -> axi_rdata[11]_reg
                     -0.288  axi_araddr[5] -> axi_rdata[10]_reg
                     -0.166  prof_valid -> load_tangent[24]_reg
    shift_slow setup -0.370  rst_n -> u_tile_streamer.queue_write_q[2]_reg
                     -0.172  rst_n -> u_tile_streamer.latched_q_reg
    func_fast hold   +0.073  element_q[34][21]_reg -> element_q[38][19]_reg (scan data)

The hold misses of run top 7 are gone in flat timing at both corners. The
skew across levels is worse than the 1.270 ns of run top 7 on global-route
estimates, because the routed clock wires are now extracted.

What was not done
-----------------

No ECO ran on this routed database before these figures were taken, and the
register-tree trim below was not routed.

Register-tree trim, a trial
---------------------------

The skew across both levels (1.270 ns in run top 7, 0.771 ns port skew on
``axi_clk`` in sign-off) is the spread inside the tree builder's core and AXI
register trees. Some buffers of the builder's last level are legalized into
the other column strip and drive leaves 600 to 1,900 um away, with slews up
to 0.74 ns at those leaves. A trim after the tree builder was tried on copies
of this build's placed top, and is not in the flow: leaves far from their driver
are moved in groups of up to four onto a clkbuf_8 placed among them, the
lanes are padded up to the latest leaf, and up to twelve rounds pad the
earliest subtrees with clkdlybuf4s25_1, clkdlybuf4s15_1 or clkbuf_2 and
resize leaf buffers one size toward the mean.

.. list-table::
   :header-rows: 1

   * - slow corner
     - flow
     - with the trim
   * - skew, placement estimate
     - 0.887 ns
     - 0.341 ns
   * - skew, global-route parasitics (no repair)
     - 0.874 ns
     - 0.570 ns
   * - latest insertion, placement estimate
     - 4.378 ns
     - 4.917 ns
   * - cells added, leaf buffers resized
     - 5, 0
     - 217, 142
   * - setup after global route and repair
     - 0.000 ns
     - -0.368 ns (TNS -11.9 ns, axi_aresetn to the s1sq and s2sq registers)
   * - fast hold after ``8_hold``
     - +0.071 ns
     - +0.084 ns

The skew, insertion and cell figures come from the placement made before the
abstract change (the same netlist and floorplan), the last two rows from this
run's placement, where the trim gave the same skew (0.341 ns). The skew
figures come from a measurement script of the trial (mean of early
and late arrival at every flop and SRAM clock pin, a lane counted as its pin
plus the view's shortest and longest tree paths), not from
``scripts/clock_insertion.sh``, which needs routed databases. The trim raises
the insertion by about 0.5 ns and leaves AXI input paths short of setup, so it
needs more work before it goes into the flow. It was not routed in detail.
