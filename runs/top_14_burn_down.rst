Runs top 43 and 44: the sign-off classes of run top 42, each at its cause
==========================================================================

``signoff run`` on run top 42 (runs/top_13_shared_read_port.rst) failed
slack, antenna, electrical, crossings, levels and record. This record takes
the first four at their causes, as read in that run's reports, and the two
full builds that carry the fixes. Both reuse build/'s lane and kit and start
from run top 42's global placement, which the fixes do not change (the scan
stitching runs after it). Thread counts are the flow's (6, and 14 for the
detailed route and the repair on the routed database).

Causes and fixes
----------------

Crossings
   ``u_core_reset_sync.first_q_reg`` ended its clock's run of flops in scan
   chain 1, so its Q fed the lockup latch before the next clock's flops; the
   sign-off allows a synchronizer's first stage to feed its second stage only
   (case analysis blocks the scan paths into other flops, not a latch's D).
   flow/scan_stitch.tcl moved a first stage off a chain's end only; it now
   ends every run of one clock with another flop of that clock
   (``60f7422``). The lane's chains have one clock, and its global placement
   database came out byte-identical. Run top 43's chain 1 holds
   ``u_core_reset_sync.first_q_reg`` then ``second_q_reg``, then the lockup
   latch.

Port buffers
   ``buffer_ports`` skips a port that case analysis holds constant, and the
   flow mode holds ``rst_n`` and ``axi_aresetn`` at 1, so both reached their
   synchronizers unbuffered. The case is lifted while the ports are buffered,
   and the stage stops if either is left without a buffer (``60f7422``).

Antennas
   The three nets left in run top 42 end on profile-memory data inputs on the
   macro's south edge, reached by about 410 um of met4 down the macro's side
   from a driver north of it. With the 0.06 um2 gate that the flow gives an
   SRAM input, the met4 side-area ratio (11,642 to 12,265) is past what
   diodes can allow: the rule's limit stops at 11,600 at 22.5 um2 of
   diffusion, and one of the nets already had 36 diodes. After the antenna
   rounds, flow/top/antenna_buffers.tcl puts a buf_8 (0.7425 um2 gate) next
   to each macro input still over the ratio and routes the two halves again
   (``e1b8f2e``). On a copy of run top 42's routed database it added three
   buffers and left no net over the ratio.

Slew on the clock tree
   Of run top 42's 86 pins over 0.5 ns at ss, about 60 were the diodes and
   buffers of two south nets of the register tree, ``clknet_4_5_0`` and
   ``clknet_4_1_0`` (0.66 and 0.64 ns), which the routed-guide trim had
   split at 0.4 ns on global-route estimates. The split threshold is now
   0.3 ns (``3d64655``); see the results for what it cost.

Setup and the other slews
   The repair on the routed database (flow/eco.tcl) had been taken out of the
   path after it stopped on GRT-0703. On a copy of run top 42's routed
   database the stop came from buffer removal: a removed buffer joins two
   routed nets and the incremental route finds no segment at the joined
   pin. Without buffer removal the setup step met -0.329 ns (estimated) with
   eight resized cells and two pin swaps, and ended at -0.159 ns on the
   extracted routes. The top's detailed route now writes 9_detail.odb, and
   the three repair steps (setup, slew and load at ss; hold at ff; hold at
   ss) make 9_route.odb from it (``38570e3``), with a 0.2 ns setup margin,
   padding for the cells that they move only (the tie cells' padding failed
   on two diodes that the antenna rounds had put beside a tie cell, which
   the DRC of run top 42 passed), and the same antenna buffers after their
   own antenna rounds (``b245cd5``).

Run top 43
----------

The flow of ``38570e3`` and ``b245cd5``: run top 42's placement with the
reset ports buffered, the trim at 0.3 ns, the antenna buffers and the repair.

.. list-table::
   :header-rows: 1

   * - stage
     - run top 42
     - run top 43
   * - setup after detailed placement
     - -0.841 ns
     - -0.841 ns
   * - setup after the tree, the global-route stage, the trim
     - -0.007, -0.643 (after trim) ns
     - +0.023, -0.878, -0.694 ns
   * - global route, all layers
     - 399,541, no overflow
     - 398,836 of 1,921,353 (20.76%), no overflow
   * - routed-guide stage (setup, hold)
     - -0.284 ns, +0.110 ns
     - -0.473 ns (``tile_ready`` to ``u_tile_streamer.free_q[2]``), +0.381 ns
   * - detailed route
     - 22,261 to 0 in 14 iterations
     - 22,110 to 0 in 11 iterations, 31 min in all
   * - antenna rounds
     - 159, 11, 5, 3 nets
     - 91, 10, 1, 1 nets (517, 53 and 12 diodes); one antenna buffer, 0 nets
   * - routed, extracted, ss
     - -0.329 ns, 86 slew pins
     - -0.636 ns, 111 slew pins
   * - after the repair's setup step
     -
     - -0.278 ns (-0.148 ns estimated), 16 slew pins; one more antenna
       buffer (a tile-memory address input on met3, 6,374 against 6,078)
   * - after the hold steps
     -
     - ss: -0.276 ns, hold +0.214 ns, 14 slew pins; ff: hold +0.048 ns

Every setup miss left after the repair starts at ``tile_ready`` (-0.278 ns
to ``u_tile_streamer.free_q[2]``, then ``free_q[1]``, ``seq_busy``,
``free_q[0]``, ``prof_ready``): its port buffer was the delay cell
``clkdlybuf4s15_1`` (0.486 ns), which ``buffer_ports`` takes by default, and
the net then crosses to the tile streamer through a clkbuf_16 and three
buf_16. The fourteen slew pins reach 0.501 to 0.557 ns, most on nets that the
setup step had changed and routed again. So the top's ports now take the
lane's port buffer, buf_4 (``7b2761a``), and the repair's slew and load
margins are 20% with a second repair in its last step (``22957d5``).

The 0.3 ns split threshold did not bring ``clock_split4_buffer/A`` under the
limit (0.533 ns), and it raised the trimmed window from 4.73 to 5.06 ns (run
top 42) to 5.33 to 5.66 ns on global routes: splitting a net high in the tree
(``clknet_1_0_0`` at 0.346 ns) delays half of it, and the trim levels the
rest to the latest arrival. On run top 43's repaired database at ss the top's
latest register (``u_tile_streamer.frame_last_q_reg``) is 6.025 ns from
``clk``, past the 6.0 ns limit (run top 42's final: 5.729 ns).

Run top 44
----------

The flow of ``7b2761a`` in a build clone from run top 43's global placement:
the top's ports take buf_4. Detailed placement -0.630 ns (run top 43:
-0.841 ns), routed-guide stage -0.200 ns, detailed route 21,808 to 0 in 26
iterations (one violation stayed for 15 of them). Its repair's setup step
failed the placement check after filling: a buffer padded for legalization
had its clear site filled (DPL-0011), so the padding is now dropped once the
cells are legalized (``e94ccf3``). Run again with that fix, the setup step
ended at -0.461 ns on the extracted routes (-0.267 ns before it, -0.240 ns
estimated after it): repair_design's new buffers on ``tile_ready``'s long
net added two stages, and the latest clock arrival, still 0.6 ns later from
the 0.3 ns split threshold, kept the port's reference late. Not taken further.

The split threshold went back to 0.4 ns (``311ccec``, with the reason in
flow/top/route_trim.tcl).

Run top 45
----------

The flow of ``e94ccf3`` (split threshold 0.4 ns, buf_4 port buffers, antenna
buffers, the repair on the routed database with 20% slew margins and its
padding fix), in a build clone from run top 44's tree and global route and
then copied into build/. This is the build that the sign-off below judged.

.. list-table::
   :header-rows: 1

   * - stage
     - run top 45
   * - synthesized cells
     - 17,936 (3,818 flops)
   * - setup after detailed placement, the tree, the global-route stage
     - -0.630 ns, +0.103 ns, -0.957 ns
   * - global route, all layers
     - 398,740 of 1,921,366 (20.75%), no overflow
   * - trim, routed-guide stage (setup, hold)
     - -0.510 ns; -0.242 ns, +0.076 ns; trimmed window 4.91 to 5.24 ns
       (run top 43: 5.34 to 5.66 ns)
   * - detailed route
     - 21,684 to 0 in 11 iterations; 31 min for the stage
   * - antenna rounds
     - 105, 16, 5 nets (540, 134, 56 diodes), then 4 nets, all
       profile-memory data inputs, each given a buffer: 0 nets. The
       antenna rounds' routes left 15 markers on 3 nets (shorts on met1 at
       x 1,119 um, y 2,884 um in the north strip), which the repair's first
       detailed route cleared
   * - routed, extracted, ss
     - -0.333 ns setup, -0.023 ns hold, 72 slew pins
   * - after the repair's setup step
     - +0.010 ns setup (80 buffers, 145 cells resized, 5 pin swaps), 9 slew
       pins, 0 antenna nets
   * - after the hold steps
     - ff: hold +0.048 ns; ss: setup +0.005 ns, hold -0.017 ns
       (``axi_phase``), 9 slew pins; the ss hold step made no change
       (RSZ-0064, unable to repair within margin)

Sign-off of run top 45
----------------------

``signoff run signoff/tfm_lane.toml --record`` on the unchanged lane (to
bring its report up to date with the top's RTL) gave SIGNOFF PASS with every
figure equal to runs/signoff.csv. ``signoff run signoff/tfm.toml --record``
on run top 45::

    SIGNOFF FAIL tfm (not signed off): 26 passed; failed: crossings, antenna;
    open: slack, electrical; not applicable: frozen, rebuilt, faults, record

Crossings and antenna failed only on their pending rows, which nothing fails
under any more (rows removed). levels, equiv, routing, drc, lvs, clocks,
gatesim and the rest pass. Setup passes at every corner (the recorded worst
setup slack is +0.137 ns). Left open:

- slack: hold -0.159 ns at ss and -0.031 ns at tt on ``axi_phase`` to
  ``axi_phase_q_reg``. The port buffer is now buf_4 (0.158 ns), where the
  delay cell had 0.486 ns, and the flop's clock arrives 0.69 ns after the
  mean arrival that the port's budget refers to. The repair's ss step saw
  only -0.022 ns in its own check and made no change; why its figure and
  the sign-off's differ by 0.14 ns was not found.
- electrical: 9 pins over 0.5 ns at ss, up to 0.573 ns, on profile-memory
  data inputs and nets that the repair routed again.

``signoff run signoff/tfm_eco.toml --record`` (``make eco-top-lanes`` on run
top 45, the ECO lanes' views and GDS) failed the same two classes with the
same figures, as it reads the same top database.

The project's own checks on the same build: clock insertion and skew PASS
(5.298 ns from ``clk``, lane 2.038 ns, skew 0.497 ns at the slow corner;
1.998 ns, 0.778 ns and 0.190 ns at the fast corner); flat timing FAIL (setup
+0.014 ns and hold -0.212 ns at the slow corner on ``axi_phase``, 9 top slew
pins; the fast corner passes); scan shift PASS (the top's chains 954 to 955
flops, the lanes' 1,233 to 1,234); IR-drop sum PASS at workload activity
(VPWR 0.525%, VGND 0.507% against 3%, the same figures as run top 42's);
four-state simulation PASS; ``make check-top`` PASS (48 checks); route
detours FAIL (8 nets routed more than twice their pins' tree, worst 2.23
times, not looked into).

One more attempt at the hold miss, not kept: in the repair's last step, a port
path that runs through the port's buffer alone and still misses hold gets a
delay cell (dlygate4sd3_1) for that buffer. Run by hand on run top 45's
9_eco_hold.odb, it swapped ``axi_phase``'s buffer (its only load is
``axi_phase_q_reg``) and raised the estimated hold to +0.129 ns, but the
estimated worst setup fell to -0.501 ns; the step was stopped before it
wrote its database, and the change was taken back. Which path that setup
figure belongs to was not read.
