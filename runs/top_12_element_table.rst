Runs top 32 to 41: the element table's wiring in the north strip
================================================================

Run top 30's placement routes globally but not in detail: 95% of the
detailed router's violations lie in the north strip between x 300 and
1,500 um, over the register file and the element table
(runs/top_11_region_rows.rst). Runs top 32 to 37 looked for the cause in the
wiring that the strip has to carry, and tried five other arrangements of the
strip's cells and one outside it. Each started from run top 30's ``4_scan.odb`` in a build
clone, with the flow of ``739b369`` and the change named below, at the
flow's 6 threads for placement. The global and detailed routes are probes
outside the flow (scripts under ``/var/cache``, not in the repository) with
the flow's margins of 0.3 on met1 and 0.2 on met2, on detailed placement, so
the clock nets are routed as signals and no repair or diodes are in. None of
the changes is kept.

Where the strip's wires go
--------------------------

A wire-demand map (RUDY: each net's bounding-box wire spread over its box, in
50 um bins) of run top 30's detailed placement gives the north strip an
east-west demand of 4 to 5 tracks per um between y 2,750 and 2,900 um, from
x 550 to 1,450 um. met1, met3 and met5 together have 4.7 tracks per um there
before the rails, pins and margins take their share. North-south demand stays
between 1.5 and 2.3 tracks per um, against 3.3 on met2 and met4. The routed
lane, which routes clean on met1 to met4, peaks at 1.4 east-west and 2.0
north-south on the same map, so the strip asks about three times the lane's
east-west density.

Summing each net's east-west extent over the strip's nets shows what carries
it (run top 30, detailed placement):

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - east-west extent (m)
   * - driven by a buffer or inverter (the read ports' select trees, mostly)
     - 4,637
     - 0.838
   * - driven by an element-table register
     - 2,036
     - 0.101
   * - other gates, fanout up to 2
     - 7,331
     - 0.074
   * - into element-table registers
     - 1,940
     - 0.025
   * - the rest
     - 803
     - 0.025

Before repair (global placement), 1,340 gates with more than eight loads
carry 59% of it, and traced forward, the largest share ends at the
``top_job_ex`` and ``top_job_ez`` registers that take the element data
(334 nets, 0.27 m) and at the ``axi_rdata`` registers (80 nets, 0.05 m). The
table is 64 words of 32 bits with two read ports, the distributor's element
data and the AXI read, and the placer had laid each byte's eight bits over
about 500 um of the strip with the words along its height, so the selects
that all 32 bits share run the table's length.

What was tried
--------------

* Run top 32: a fenced column of 41 um for each bit (its registers, write
  multiplexers, both read multiplexers and ``axi_rdata`` register, 10,999
  cells found from the registers by fan-in and fan-out, the bits of a half
  over one column strip). Global placement diverged (GPL-0305): every region
  started from a target density of -0.01. The placer counts the die's
  placement blockages against each region's area, also those outside it
  (``PlacerBase::initInstsForUnusableSites``, read in OpenROAD's source), and
  the profile channels' soft blockages are 227,710 um2, more than a column.
* Run top 33: the same columns without regions, each bit's cells scaled from
  their placed positions into the bit's column. The select trees now joined
  words at different heights in every column: east-west demand rose to 6.3
  tracks per um and the extent to 1.344 m (1.063 m before), and the global
  route still had overflow after 27 extra iterations (run top 30's
  placement: none after 9). Stopped.
* Run top 34: a fenced band of three rows and 1,291 um for each bit, the
  words then aligned north to south across the bands, with the blockages
  lifted during placement (an empty region in their place stops placement
  with GPL-0304). The north region still covered the whole strip, its cells
  fell on the bands, legalization moved them up to 236 um, and setup after
  detailed placement was -4.406 ns (``seq_done_reg`` to ``frames[31]_reg``).
  The global route still had overflow after 18 extra iterations. Stopped.
* Run top 35: the bands at the top of the strip and the north region beneath
  them. Setup after detailed placement -0.840 ns (TNS -1.967 ns), and the
  east-west extent fell 18% to 0.874 m, but the bands' words and selects now
  crossed 32 thin bands north to south, and after three global-route
  iterations 5,523 gcells were over capacity, 5,399 of them in the north
  strip, against 147 (24 in the strip) for run top 30's placement.
  Lifting the blockages also let 3,212 cells into the profile channels.
* Run top 36: no north region at all. The control logic gathered over the
  column's north end and down the east column strip, and three global-route
  iterations left 7,296 over capacity.
* Run top 37: the north region with a second box over the column above
  ``u_profile_xz0`` (x 826.62 to 1,306.40 um, y 2,505.50 to 2,641.12 um),
  which gives the middle of the strip 39% more height, with the lanes' tops
  blocked inside the region while it stands. Setup after detailed placement
  -0.990 ns (TNS -12.144 ns), 10% less global-route wire, no overflow after
  15 extra iterations, but the detailed router's first two iterations left
  53,995 and 44,632 violations, against 53,507 and 42,308 on run top 30's
  placement.
* Run top 38: the table's bit slices beside the upper lanes, bits 16 to 31 in
  the west column strip and bits 0 to 15 in the east one (fenced, with the
  upper lanes' column stages, 29% and 27% of the strips' area), the rest of
  the north members in the north region, the blockages lifted during
  placement and the 3,161 cells that entered the profile channels moved to
  their edges afterwards. Setup after detailed placement -1.096 ns (TNS
  -2.617 ns), but the global route's wire rose by 46%, and three iterations
  left 131,430 over capacity, nearly all of it in the column strips and over
  the lanes, where the table's wires to the north strip and to the other
  strip have to pass.

.. list-table::
   :header-rows: 1

   * - run
     - setup after detailed placement (ns)
     - global route, overflow after 3 iterations
     - detailed route, iterations 0 and 1
   * - top 30 (probe on its detailed placement)
     - -1.216 (TNS -40.928)
     - 147 (24 in the north strip); 0 after 9 extra
     - 53,507 and 42,308 (7 threads)
   * - top 33
     - -1.244 (TNS -42.751)
     - not reached; overflow after 27 extra
     - not run
   * - top 35
     - -0.840 (TNS -1.967)
     - 5,523 (5,399)
     - not run
   * - top 36
     - -0.960 (TNS -44.506)
     - 7,296 (3,089)
     - not run
   * - top 37
     - -0.990 (TNS -12.144)
     - 395 (245); 0 after 15 extra
     - 53,995 and 44,632 (14 threads)
   * - top 38
     - -1.096 (TNS -2.617)
     - 131,430 (17 in the north strip)
     - not run
   * - top 39
     - -1.213 (TNS -41.129)
     - not run
     - 54,456 and 40,490 (14 threads)

Padding the registers too
-------------------------

The flow keeps one site clear on each side of the north members in detailed
placement, but the list of names that it gave ``get_cells`` matched none of
the 2,656 members whose names hold brackets, among them all 2,048
element-table registers, so only the gates were padded (1,001 STA-0349
warnings in each placement log, the rest unprinted). Run top 39 is run top
30's global placement placed again in detail with ``pad_north_members``
looking each member up by its exact name, which ``flow/top/north_region.tcl``
now does. No warning is left, setup after detailed placement is -1.213 ns
(TNS -41.129 ns; run top 30 -1.216 ns), and the detailed router's first two
iterations left 54,456 and 40,490 violations at 14 threads, against 53,507
and 42,308 at 7 threads, so padding the registers does not change the
picture either. The fix is kept, since the flow now pads what it says it
pads.

What one read port costs
------------------------

Runs top 40 and 41 measure the table's two read ports by taking one away.
Each changed one line of ``rtl/tfm_register_file.sv`` in a build clone and
ran the top from synthesis to detailed placement with the flow of
``739b369``, then the same probe: run top 40 reads 0 for the table's AXI
words instead of ``element_q[read_word[5:0]]``, run top 41 gives the
distributor ``element_q[0]`` for every element. Both break the block's
function and serve only as measurements.

.. list-table::
   :header-rows: 1

   * - run
     - cells after synthesis
     - setup after detailed placement (ns)
     - global-route demand (gcell edges)
     - detailed route, iterations 0 and 1 (7 threads)
   * - top 30 (both ports)
     - 19,684
     - -1.216 (TNS -40.928)
     - 500,099
     - 53,507 and 42,308
   * - top 40 (no AXI read of the table)
     - 17,440
     - -1.225 (TNS -5.063)
     - 387,650
     - 21,786 and 10,628
   * - top 41 (no element-data multiplexer)
     - 16,558
     - -2.251 (TNS -64.923)
     - 350,256
     - 16,366 and 7,130

Either port alone leaves the detailed router a quarter or less of the
violations after its second iteration, 8,897 and 5,277 of them in the north
strip (15,929 of the 16,883 listed for run top 30). So a table with one
64-to-1 multiplexer fits the strip far better than any placement of two.

What it means
-------------

The north strip is 351 um tall, the most that the 1.4:1 aspect and the
6.4 mm2 goal allow at the die's width, and on run top 30's placement the
table asks about as many east-west tracks of it as it has. Rearranging the
table moved the demand between the two directions or lowered it by a fifth,
the one arrangement that routed globally left the detailed router's count
where it was, and moving the table out of the strip sent its wires across
the column strips instead. Dropping one read multiplexer cut the detailed
router's count by three quarters. So the next change is to the table's read
path, and it changes the plan: one multiplexer that serves both readers, for
example the AXI read taking the element-data port for the AXI cycle in which
the read is taken while the distributor waits, or element data read without
a multiplexer, since the table cannot be written during a frame and the
distributor walks the words in order. Neither was built or reviewed.

What was not run
----------------

No tree, repair, antenna round or full detailed route on any of these
placements; the detailed route was probed on runs top 37, 39, 40 and 41
only, and run top 38's moved cells were not checked for timing or legality
before detailed placement. The probes' scripts are not in the repository,
and ``make`` does not repeat them.
