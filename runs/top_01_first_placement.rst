Top, first placement
====================

The top was placed twice with views of the lane written for this purpose:
first with an abstract of the planned lane outline (500.48 x 870.4 um), then
with views written from the placed lane of the time (875.84 x 881.28 um).

With the planned outline the die was 1,770.08 x 2,494.24 um (1.41:1) and the
floorplan check passed all 41 items. Placed timing at the slow corner missed
by 52 ps on one path:

::

    -0.052  axi_phase -> phase_error_reg   (raw port, 2 ns left of the 8 ns budget)
     0.644  tile_ready -> u_tile_streamer.free_q[2]
     0.802  axi_phase -> axi_phase_q_reg

The phase check compared the port with its registered copy, so the port's
8 ns budget and the compare shared one cycle. The check now compares the
registered copy with a second register, one cycle later, as the plan states.

With the real lane the die came out 2,520.8 x 2,516 um, nearly square, and the
floorplan check failed on the aspect (0.998) and on one profile gap. The lane
was sized for a fixed height of 870.4 um, so its width grew with its cell
area, and the width sets the die's width twice over. The lane's height is now
chosen by the lane's floorplan script so that the top comes out at 1.4:1 for
the lane's area, and the profile gaps grow with the lane band.

.. list-table::
   :header-rows: 1

   * - lane views
     - die (um)
     - aspect
     - WNS func (ns)
     - floorplan check
   * - planned outline
     - 1,770.08 x 2,494.24
     - 1.41
     - -0.052
     - 41 of 41
   * - placed lane, 870 um tall
     - 2,520.8 x 2,516
     - 1.00
     - -0.197
     - aspect and one gap fail

The lane views of these runs were written before the lane's clock tree, and
the arcs of the lane's unbuffered clock net were removed from them by hand,
so the lane-pin paths in these runs are estimates.
