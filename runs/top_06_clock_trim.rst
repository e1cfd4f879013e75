Trimmed clock trees and late repairs at the top
===============================================

Run top 8 (``top_05_rebuild.rst``) left the top at SIGNOFF FAIL on four
checks: antenna (11 nets), electrical (883 slew pins), slack (setup -0.762 ns)
and clocks (port skew 0.648 and 0.645 ns, clock-pin slew 578 ps), with the
skew across both levels at 1.532 ns in ``scripts/clock_insertion.sh``. This
record covers the flow changes that followed and the top built with them (run
top 10). A build between them (run top 9) had only the first two changes and
was stopped in detailed routing for the third. Both levels were built from a
clean checkout on this machine; the lane came out unchanged and its
``signoff run`` gave SIGNOFF PASS with the figures of lane 6 (lane 8).

Lane input gate area
--------------------

The lane abstract and the top's database gave each lane input 0.06 um2 of gate
area; each input drives a buf_4 input of 0.2475 um2. ``flow/antenna.tcl`` now
reads the port buffer's area from the kit's cell LEF. Each lane abstract checks
that every input with a gate drives at least that much (six unused
``fetch_tangent`` bits drive none); with buf_16 named as the port buffer the
check stops the abstract, as it should::

    abstract: 213 inputs, 6 with no gate: {fetch_tangent[0]} ...
    abstract: every input with a gate drives at least 0.2475 um2
    (buf_16) abstract: 207 inputs drive less gate area than 1.485 um2: ...

The routed abstract carries the area, and the top's global route gives the
lane pins the same. Diode repair on the guides now converges:

.. list-table::
   :header-rows: 1

   * - global route, diode passes
     - nets over the ratio after each pass
     - diodes
   * - run top 8
     - about 550 after every pass
     - 5,367
   * - run top 9
     - 967, 112, 28, 12, 9
     - 2,196

Repairs on the final global routes
----------------------------------

The global-route stage repairs slew, load and setup before its last full
route, whose extra iterations move nets round the column strips. In run top 9
that route left setup at -0.952 ns (TNS -11.2 ns) on ``prof_valid`` to the
``load_tangent`` registers, and 248 pins over slew. The slow pass of ``8_hold``
now repairs slew and load with 25% margins and setup on the final routes, then
adds diodes on the final guides:

.. list-table::
   :header-rows: 1

   * - ``8_hold``, slow pass
     - run top 9
   * - setup after repair (estimate)
     - +0.062 ns
   * - pins over slew before, after
     - 248, 134
   * - nets over the antenna ratio on the guides before, after diodes
     - 452, 5

Of the 134, ten nets were upper nets of the register trees (0.51 to 0.78 ns of
slew: 2.0 to 3.4 mm of clock wire from one clkbuf_16), and one was
``net27045``: a repeater's net whose pins are 638 um apart, which the
incremental route after repair took 11.3 mm round (2.07 ns of slew). Repair
sizes buffers from the distance between pins and can't see such a detour.

Register-tree trim
------------------

``flow/top/clock_trim.tcl`` runs in the tree stage after the groups are
balanced. It moves registers off upper tree nets onto the nearest leaf net
(``load_tangent[22]_reg``, the pin with 578 ps of clock slew in run top 8, and
one SRAM clock pin hung on the same net) and pads early subtrees into a window
of 0.33 ns below the latest arrival. On placement estimates of run top 9::

    trim: round 1, registers 3.507 to 4.398, lanes 3.902 to 4.220, window 4.068 to 4.398 ns
    trim: round 5, registers 4.053 to 4.373, lanes 3.902 to 4.220, window 4.068 to 4.398 ns
    trim: 29 delay cells, 0 leaves made smaller

On a plain global route of that tree, the registers spread from 4.13 to
4.71 ns and lane 0's pin came 0.16 ns after the others, so the trim runs again
on global-route parasitics in a new stage, ``8_trim``, after splitting the tree
nets over 0.4 ns of slew and levelling the lane pins.

Tried on copies and dropped, each against the same global route:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - split buffer as a copy of the driver, fed from the driver's input
     - latest register 5.077 ns against 4.894 ns; the longer upper nets
       outweighed the stage saved
   * - tree builder with ``-distance_between_buffers 300``
     - core mean insertion 5.21 ns against 4.17 ns, and the group balance ran
       out of pad buffers
   * - trim with a clkbuf_4 pad (estimated 0.15 ns)
     - it measured 0.27 ns, no less than clkbuf_2, so lanes overshot the
       window; dropped from the pad cells
   * - split buffer beside the far group rather than half way
     - the input net of a far buffer kept 0.62 ns of slew
   * - routing the far-round nets again, alone
     - ``net27045`` came back on the same 11.3 mm route twice; repair on its
       routed length then buffered it

Run top 10
----------

The top was built again with all of the above (``make route-top``, from the
tree stage on, the lane and the placed top as in run top 9). On global-route
parasitics of ``8_trim``, with 14 tree nets split and 99 delay cells::

    trim: lane pins 2.662, 2.386, 2.397, 2.384 ns
    trim: lane pins 2.662, 2.558, 2.573, 2.555 ns
    trim: round 6, registers 4.548 to 4.877, lanes 4.445 to 4.847, window 4.561 to 4.891 ns
    8_hold (slow pass): setup -0.143 ns, hold +0.056 ns, 11 pins over slew, 3 antenna nets on the guides

Detailed routing held two shorts from iteration 21 on, both at the north-east
corner of ``u_profile_xz0``, between four nets that pass it::

    violation type: Short   srcs: net:net24913 net:net25536   (1326.34, 2670.80) on met1
    violation type: Short   srcs: net:net24956 net:net24973   (1326.34, 2670.80) on met2

The router's stubborn-tile iterations after iteration 45 ran on one thread
for over eight minutes each, so the route was stopped and restarted with at
most 30 iterations, after which the nets named in the violations lose their
wires and are routed again (``flow/top/detail_route.tcl``). The main route
then left 177 nets over the antenna ratio, and the antenna round's own route
ran at five to seven minutes an iteration (192 violations at its eleventh);
it had not ended when this record was written.

A probe, not the flow's result
------------------------------

So that the clock and timing changes could be judged, the stage's steps after
the main route were run on a copy of ``9_route_main.odb`` with the antenna
round left out (``ROUTE_RESUME=9_route_main`` and ``antenna_rounds`` set to 0
in the copy), then ``flow/final.tcl``, ``flow/gds.sh``, ``signoff run`` (without
``--record``), ``scripts/clock_insertion.sh`` and ``scripts/flat_timing.sh``,
all in a folder of their own. The four nets routed again gave no violations.
This layout has 177 antenna nets, which the flow's antenna round exists to
repair, so its antenna figure says nothing of the flow.

.. list-table::
   :header-rows: 1

   * - check
     - run top 8
     - probe of run top 10
   * - skew across both levels, slow corner (``clock_insertion.sh``)
     - 1.532 ns, FAIL
     - 0.607 ns, limit 0.7 ns, PASS (lane 0's flops 0.2 ns after the other
       lanes')
   * - latest insertion from ``clk``
     - 5.156 ns
     - 5.119 ns
   * - skew at the fast corner
     - 0.476 ns
     - 0.292 ns
   * - sign-off ``clocks`` (port skew, clock-pin slew)
     - FAIL on three items
     - every item passes
   * - sign-off ``electrical``, slew at ss
     - 883 pins, worst 2.372 ns; 5 load pins
     - 182 pins, worst 0.755 ns on ``clock_lane_u_lane0_buffer/A``; no load pin
   * - sign-off setup, func and shift at ss
     - -0.762 ns (7 endpoints), -0.249 ns
     - -0.487 ns (21 endpoints, ``prof_valid`` to ``profile_valid_reg``),
       -0.197 ns
   * - sign-off hold at ss
     - -0.002 ns (``prof_data[22]``)
     - -0.026 ns (``axi_phase`` to ``axi_phase_q_reg``)
   * - flat timing setup, func and shift, slow corner
     - -0.753 ns, -0.370 ns
     - -0.602 ns (26 endpoints), -0.313 ns; hold +0.084 ns slow, +0.023 ns
       fast
   * - final stage's own setup estimate
     - -0.753 ns
     - -0.503 ns

``signoff run`` on the probe ended::

    PASS  drc          3 of 3 items passed, 848 s
    PASS  lvs          12 of 12 items passed, 558 s
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row tfm:clocks: remove the row
    SIGNOFF FAIL tfm (not signed off): 25 passed; failed: clocks, record; open: antenna, slack, electrical

``clocks`` fails only on the pending row of run top 8, which nothing under it
fails any more, and ``record`` because the probe was not recorded; the row
stays until a build of the flow itself passes the check.

The worst setup paths now start at the ``prof_valid`` port and cross the die
through a chain of nine repeaters to ``profile_valid_reg`` and the
``load_tangent`` registers; the element-table path of run top 8 no longer
appears. Lane 0's branch runs later and slower than the other three
(``clock_lane_u_lane0_buffer/A`` at 0.755 ns of slew): its wire is routed
longer than the others', which ``8_trim`` levels only to within 0.1 ns.
