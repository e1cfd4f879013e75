Run top 42: the element table with one read multiplexer
=========================================================

Runs top 40 and 41 showed that the north strip routes in detail once the
element table has one 64-to-1 read multiplexer instead of two
(runs/top_12_element_table.rst). The plan was changed so that AXI reads of
ELEMENT[e] and the job distributor share one (doc/plan.rst, Memories; review
rows 35 to 43 in doc/design_review.rst), and run top 42 is the full flow of
commit ``d880991`` on that RTL, from synthesis to the detailed route, with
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

What was not run
----------------

This record was written while the detailed-route stage's antenna rounds ran.
Everything after the detailed route (antennas, fill, extraction, GDS,
``signoff run``, flat timing, clock insertion, scan shift and IR drop) is
given below only where it was run. The bench's table-read frame measures the
frame time under continuous reads (33,419 cycles against 33,418 without), but
no bench run stops ``axi_phase`` during a table read, so the case of review
row 35 rests on reasoning.
