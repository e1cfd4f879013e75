Run top 42: the element table with one read multiplexer
=========================================================

Runs top 40 and 41 showed that the north strip routes in detail once the
element table has one 64-to-1 read multiplexer instead of two
(runs/top_12_element_table.rst). The plan was changed so that AXI reads of
ELEMENT[e] and the job distributor share one (doc/plan.rst, Memories; review
rows 35 to 43 in doc/design_review.rst), and run top 42 is the full flow of
commit ``d880991`` on that RTL, from synthesis to GDS, with
build/ kept from run top 30 for the lane and the kit. Placement, tree and
routes ran at the flow's thread counts (6, and 14 for the detailed route).

The change
----------

The register file registers a flag and the word index at the AXI edge at
which it raises ``axi_arready``. In the first core cycle of the handshake
cycle the flag switches the multiplexer's select to that word and holds the
distributor's issue. The distributor's job-field registers take the
multiplexer's output in every core cycle, so the read data is taken from them
at the end of the handshake cycle. The first version of the change took the
read data straight from the multiplexer. Its detailed placement missed setup
by 3.162 ns on the path from the distributor's element index through the
multiplexer to ``axi_rdata``, a core cycle from the index's mid-AXI-cycle
edge to the next AXI edge, with 38 cells on it::

    -3.162 element_index[0]_reg/Q axi_rdata[26]_reg/D 38
    -2.868 element_index[0]_reg/Q axi_rdata[10]_reg/D 35

With the read data taken from the job-field registers the multiplexer has one
destination and that path is gone. That version was not routed. The review
then found that a hold driven by the flag alone keeps the distributor waiting
for good when ``axi_clk`` stops during a read, so the hold and the select
switch are limited to the first core cycle of the AXI cycle, marked by a core
register that follows the clock gate's enable (row 35).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run top 30 or 39 (two multiplexers)
     - run top 42 (one multiplexer)
   * - synthesized cells
     - 19,663 (the plan's figure before the change)
     - 17,936 (3,818 flops)
   * - setup after detailed placement
     - -1.213 ns, TNS -41.129 ns (top 39)
     - -0.841 ns, TNS -55.884 ns
   * - setup after the tree
     - -0.005 ns (top 30)
     - -0.007 ns
   * - global-route demand, all layers
     - 500,099 (probe on top 30's detailed placement, no repair)
     - 399,541 of 1,921,400 (20.8%) in the flow's global-route stage, no overflow
   * - setup after the global-route stage and the routed-guide stage
     - -0.578 ns, -0.745 ns (top 30)
     - -0.643 ns (after trim), -0.284 ns
   * - hold after the routed-guide stage, fast corner
     - +0.071 ns (top 30)
     - +0.110 ns
   * - detailed-route violations by iteration
     - 60,822 after the first, 19,128 after the ninth, stopped (top 30)
     - 22,261, 11,784, 10,997, 2,358, 628, 293, 114, 37, 28, 28, 24, 10,
       10, 0 (14 iterations, 23 minutes)

The detailed route ended with no violations::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 2807216 um.

The worst setup paths after detailed placement are no longer in the table
but at the old places, ``tile_ready`` to the tile streamer and
``prof_valid`` to the frame settings::

    -0.841 tile_ready u_tile_streamer.free_q[2]_reg/D 16
    -0.838 prof_valid frame_s1[9]_reg/D 17

The picture of the placed top is ``runs/tfm_placed_top42.png``
(``flow/top/image.tcl``, scaled to 400 pixels with 32 colours by
ImageMagick's ``convert``).

After the detailed route
------------------------

Three antenna rounds in the detailed-route stage left 11, then 5, then 3 nets
over the ratio (159 before the first), each round routing back to no
violations, and the stage took 2,321 s in all. The final stage's extraction
gives setup -0.329 ns (TNS -3.133 ns) and hold +0.096 ns. ``signoff run
signoff/tfm.toml`` on this build (without ``--record``, its own ``--out``)
gave these classes, with the pending rows of run top 8 still in place::

    PASS  equiv        6 of 6 items passed
    FAIL  crossings    3 of 4 items passed
            fail synchroniser/rst_n: ... stage 1 of 2 (u_core_reset_sync.first_q_reg)
            must feed one flip-flop of its own clock and nothing else, and feeds
            scan_lockup_1_0, u_core_reset_sync.second_q_reg
    OPEN  electrical   14 of 19 items passed
            fail slew/func/ss_100C_1v60: 86 pins over; worst ANTENNA_2862/DIODE 0.7911 ns
            fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_aresetn, rst_n
    OPEN  slack        35 of 36 items passed
            fail setup/func/ss_100C_1v60: -0.32756 ns (at least 0),
            u_register_file.table_read_q_reg/Q to g_column[0].u_column.top_job_ex[15]_reg/D;
            25 of 8753 endpoints miss, by 3.359 ns in all
    OPEN  antenna      0 of 1 items passed
            fail nets: 3 nets break an antenna rule: net29555 on met4 at
            u_profile_tangent1.u_sram/din0[14] ...
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row tfm:clocks: remove the row
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
            fail tfm_lane: build/signoff/tfm_lane/report.json says PASS, but changed
            since: rtl/tfm_distributor.sv, rtl/tfm_register_file.sv, rtl/tfm.sv
    SIGNOFF FAIL tfm (not signed off): 24 passed; failed: crossings, clocks, levels,
    record; open: antenna, slack, electrical

The levels check wants the lane's sign-off run again, since its report
names the top's changed RTL files, and the record check compares with run top
8's recorded figures, since this run was not recorded. So the clock class passes on its own (port skew, clock-pin slew), and the
pending row of run top 8 was removed. The remaining misses are new rows in
``signoff/pending``. The worst setup path is the new table-read path: the
flag, launched by ``axi_clk``, switches the multiplexer's select and must
reach the job-field registers in one core cycle. The slew misses are all on
diodes that the antenna rounds added after the last repair. The crossing miss
comes from the scan stitching, which links the first stage of the core reset
synchronizer to the next register of its chain through a lockup latch.

The project's own scripts on the same build: ``scripts/clock_insertion.sh``
passes (insertion 5.729 ns from ``clk``, 2.039 ns inside a lane, skew
0.615 ns at the slow corner; 2.131 ns, 0.778 ns and 0.237 ns at the fast
corner). ``scripts/flat_timing.sh`` fails: setup -0.329 ns with 23 endpoints
in ``func`` at the slow corner and 86 top pins over slew at the slow corner
in both modes, hold +0.093 ns slow and +0.021 ns fast, no load, fanout or
unannotated net. The routed picture is ``runs/tfm_routed_top42.png``.

What was not run
----------------

``scripts/scan_shift.sh`` passes on the final netlists of both levels: 20
chains at the top, the top's own four with 954 to 955 flops (spread 0.1%),
each traced length equal to the measured one.

``scripts/ir_drop.sh`` passes with the activity of the workload simulated on
both final netlists: VPWR 0.525% (top 9.12 mV, lane 0.32 mV) and VGND 0.507%
(top 8.79 mV, lane 0.34 mV) against 3%, top cells 44.33 mW at the typical
corner. The routed-database ECO of the top (``make eco-top``), which could
repair the last setup paths, was not run.
The bench's table-read frame measures the
frame time under continuous reads (33,419 cycles against 33,418 without), but
no bench run stops ``axi_phase`` during a table read, so the case of review
row 35 rests on reasoning.
