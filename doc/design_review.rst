Design review
=============

The plan was reviewed against the requirements before any design work, by
readings that worked concrete cases through it. A second reading followed on
resets, profile loads, settings and partial tiles. Each row gives the failing
case, its severity, the fix that the plan and this specification took, and the
test or run that covers it. The runs named in the last column are listed in
``runs/runs.rst`` with their results.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With fixed issue slots and 12 contexts against a 13-stage loop, S0 reads a
       context in the cycle its write-back lands, so probes issue twice and tiles
       complete early with stale words. Even a correct proportional rate gives
       about 36,100 cycles a frame.
     - serious
     - The issue wheel has max(CONTEXTS, 13) slots, the idle ones empty.
       CONTEXTS is chosen between 13 and 24.
     - Lane testbench at CONTEXTS 12, 16 and 24 against the model
       (``scripts/run_lane_tb.sh``); ``bench_frame_cycles`` from the workload
       run.
   * - 2
     - Frame settings held only in the AXI register file: an AXI reset or a
       write to s1 or to the element table in mid-frame changes the remaining
       delays without a flag.
     - serious
     - Settings are copied into core registers at the start handshake. Writes to
       the settings and the element table during a frame get SLVERR and are not
       applied.
     - Bench runs ``test=axi_reset`` and ``test=registers``.
   * - 3
     - A start during a profile load runs the frame on a half-old profile or
       collides with the loader on port 0.
     - serious
     - A start is refused from the first beat of a load until a complete profile
       is loaded. When a start and the first beat meet in one cycle, the beat
       wins.
     - Bench run ``test=profile``.
   * - 4
     - Valid and ready through registered lane links take one result several
       times, so a tile streams early with stale words.
     - serious
     - The ``job_`` and ``res_`` links use credits, and each receiver's buffer
       covers the link's round trip.
     - Bench run ``test=backpressure``; lane testbench with random result
       back-pressure.
   * - 5
     - A grid that is not a multiple of 16 pixels never fills its last tile, so
       ``tile_last`` and done never come.
     - serious
     - The last tile closes at the frame's delay count.
     - Bench run ``test=grids`` (1 and 17 pixels, 15 delays).
   * - 6
     - Scan shift clears its own chains through a reset synchronizer or a
       registered reset copy that drives asynchronous clears.
     - serious
     - No register has an asynchronous clear. Both levels use synchronized
       resets synchronously, and in ``scan_mode`` the reset comes from its port.
     - Scan shift simulation through every chain of both levels' routed
       netlists with both resets asserted during the shift
       (``scripts/scan_shift.sh``).
   * - 7
     - SRAM read-data pins allow 0.0276 pF, but the strip buffers are 140 to
       340 um away, so every used read pin breaks its limit and the half-cycle
       return path is timed off its table.
     - serious
     - Rows with taps in the 60 um gaps between profile memories, so each
       read-data pin gets a buffer within about 100 um.
     - Sign-off electrical check of the routed top; the fetch paths in flat
       timing of the routed top and lanes (``scripts/flat_timing.sh``).
   * - 8
     - ``axi_phase`` straight into the clock gate leaves about -0.2 ns of setup
       at the slow corner.
     - serious
     - ``axi_phase`` is registered at its pin and the gate is enabled by the
       inverted registered value. A sticky bit flags a phase that stops
       alternating.
     - Setup at the slow corner in placed and sign-off timing; bench run
       ``test=phase``.
   * - 9
     - The delay comes from the last probe, which can be lo + 1 rather than the
       converged sample, and sample 0 is never probed.
     - minor
     - The specification names the last probe's sample as the one the delay
       describes.
     - Model and the ``ends`` case, which converges at both ends.
   * - 10
     - 12-bit legs limit the delay's accuracy to about 0.7 sample in the wedge.
     - minor
     - The finish unit uses the unrounded 16-bit legs, and the specification
       states the accuracy.
     - ``model/accuracy.py`` over the workload frame.
   * - 11
     - A top bit that marks invalid delays would be ambiguous with 16-bit
       saturation.
     - minor
     - Delays saturate at 32,767 and bit 15 is reserved.
     - The ``ends`` case, which saturates one delay.
   * - 12
     - A clock tap at the die centre sits on a profile memory, and the branches
       to the lanes are 985 and 665 um.
     - minor
     - The tap lies in the gap between ``u_profile_tangent0`` and
       ``u_profile_xz1``, with branches of equal length.
     - Insertion and skew across both routed levels
       (``scripts/clock_insertion.sh``) and flat timing.
   * - 13
     - Part of the tile memories' ``addr1`` pins lie on their north and east
       edges, so port 1 does not all face the streamer.
     - minor
     - The gap between the two tile memories carries those pins.
     - Floorplan check and the early global route of the top.
   * - 14
     - An asynchronous clear of one domain reaches the other domain's
       registers before or after a clock edge: a write that must get SLVERR
       lands in part, or a start copies half-cleared settings. RTL simulation
       and ordinary timing analysis miss it.
     - serious
     - Both resets are synchronized for assertion and release and used
       synchronously, so every signal between the domains changes on a timed
       edge.
     - Bench runs ``test=core_reset`` and ``test=axi_reset``; sign-off
       timing of the reset paths.
   * - 15
     - A profile load cut by a core reset restarts at address 0 with the
       tracker's next beat and ends with ``prof_last`` at address 155, so the
       frame runs on a shifted profile.
     - serious
     - A profile-valid flag, cleared by core reset and by a load's first beat,
       is set only by ``prof_last`` on beat 256. Starts are refused while it is
       clear, and beats past 256 are discarded.
     - Bench runs ``test=core_reset`` and ``test=profile``.
   * - 16
     - After an AXI reset, a start copies a pixel count of 0, no job is issued,
       the last tile never closes and the block hangs until a core reset.
     - serious
     - A start is refused while the AXI domain is in reset or while nx, nz or
       ne is out of range, and STATUS reports both.
     - Bench runs ``test=axi_reset`` and ``test=settings``.
   * - 17
     - The length and padding of a partial last tile are not defined, so a
       beamformer either loses alignment or takes stale delays.
     - minor
     - A partial tile sends ceil(delays / 2) beats with ``tile_last`` on the
       last, and an unused upper half-word is 0.
     - Bench run ``test=grids``.

Floorplan after the lane grew
-----------------------------

The lane grew to 642.16 x 1,055.36 um after scan insertion, and the die to
2,053.44 x 2,864.16 um, so the floorplan, the budgets across the lane
boundary, the clock tree and the power plan were worked through again with
those sizes. Delays are at the slow corner from the kit's Liberty tables and
the wire resistance and capacitance of the platform.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The profile memories have a typical view only, derated 10% (0.53 ns
       from clock to read data). The kit's own cells are 1.5 to 2.0 times
       slower at ss_100C_1v60 than at tt_025C_1v80, which would give 0.73 to
       0.97 ns. With the memory's clock 0.35 ns late within the skew window,
       read data reaches a lane pin at 7.28 to 7.52 ns against the 7.0 ns
       that the lane's constraints leave outside it.
     - serious
     - None in the budget, because the lane is signed off with it. The lane
       uses about 0.85 ns of its 3.0 ns share, since the pin register
       captures the data, so the path across both levels keeps about 1.3 ns.
       Flat timing times the whole path with the built clock tree. Every
       figure that crosses a memory rests on the derated typical view and is
       an estimate.
     - ``scripts/flat_timing.sh`` on the routed top (runs/runs.rst).
   * - 19
     - The trunk cannot run over the profile macros: they block met1 to met4,
       and met5 runs east-west with the power straps. Each macro crossing
       adds about 500 um of detour, 0.12 to 0.36 ns on every sink.
     - minor
     - The trunk buffers stand in the gaps between the memories, and the
       router takes the wires through the strips. Insertion was measured with
       the detour.
     - Clock tree stage arrivals and ``scripts/clock_insertion.sh``.
   * - 20
     - The 6.0 ns insertion limit is not split between the levels. A lane at
       its own 3.5 ns limit with 2.1 to 2.8 ns at the top breaks it.
     - minor
     - The lane's tree gives 1.85 to 2.04 ns, and the top's branches are
       balanced against that figure from the lane's timing view.
     - ``scripts/clock_insertion.sh`` (insertion at both levels).
   * - 21
     - Port 1 of a profile memory is not on its top and right edges only:
       ``addr1[7:4]`` lie on the bottom edge. On the mirrored tile memories,
       ``addr1[8:7]`` face the writer band, and only half of the side pins
       face the 60 um gap.
     - minor
     - The floorplan check reads each pin edge from the placed geometry with
       its orientation. The pins that face away are reached through the free
       south strip beside the tiles.
     - Floorplan check (``make check-top``) and the top's routing.
   * - 22
     - One lane layout serves the R0 and the MY lanes, which read from
       opposite macro edges, so fetch wires reach 719 to 919 um against the
       540 um that the budget assumed.
     - minor
     - The fetch paths are timed across both levels with their real wires.
     - ``scripts/flat_timing.sh``.
   * - 23
     - The 140 um strips are not derived from a track count. About 257 nets
       cross the west strip at a cut through ``u_profile_tangent0`` against
       about 337 usable vertical tracks, and 399 if lane 0's link pins sit
       low on its edge.
     - serious
     - The strips are widened to 200 um (about 435 met2 and 217 met4
       tracks each), after the top with 140 um strips routed globally only
       with margins of 0.05 on met2 and did not converge in detailed routing.
       A region that held the register file in the north strip was tried
       first and dropped, since it made the top's wires 54% longer.
     - Global and detailed route of the top (runs/runs.rst, top 6 to 8).
   * - 24
     - A read-data buffer 100 um from a memory pin loads it with 28.4 fF
       (met3 and a buf_8 input), above the pin's 27.56 fF limit.
     - minor
     - Repair sizes and places the buffers against the pin's limit, and
       sign-off checks it.
     - ``signoff run`` on the top, capacitance group.
   * - 25
     - The plan gives no lane power, so the 2.0% and 1.0% split of the IR
       drop cannot be checked from it. The top's share holds up to about
       246 mW a lane.
     - minor
     - The IR-drop sum adds the lane's own drop to the top's, with both
       levels' power computed at an assumed activity of 0.2 (about 58 mW a
       lane), and the result is held to 3%.
     - ``scripts/ir_drop.sh``.
   * - 26
     - The die's derivation leaves 9.2 um in x and 10.88 um in y unassigned.
     - minor
     - The plan's table now gives the core margins.
     - doc/plan.rst, Floorplan.
   * - 27
     - The throughput estimate still counts 64 contexts. At 13 contexts a
       lane there are 52, and the estimate of about 33,400 cycles stands.
     - minor
     - The plan's text is corrected.
     - Bench run ``test=workload``.
   * - 28
     - The lane's met4 straps at 51.5 um drift off the 0.92 um track grid and
       block a further track at about half of their positions.
     - minor
     - None. The loss is 12 to 25 of 688 tracks, and the lane routed with no
       violations.
     - Lane detailed route and DRC in ``signoff run``.

Late change
-----------

The invalid flag in bit 15 of a delay changes the architecture, so the changed
plan and interface were read in the same way, from the requirements and the
changed documents alone, before the change was laid out.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - The changed plan judges the ECO only with ``signoff`` function checks
       (``make eco-signoff``). Nothing builds the ECO's routed lane or the top
       with four ECO lanes, and flat timing, clock insertion, scan shift and
       IR drop never run on them, although the ECO adds registers to the
       lane's clock tree.
     - serious
     - A scripted ECO stage on the routed lane, the top built with the ECO
       lane's views, and full sign-off of both ECO configurations with the
       project's own scripts, from ``make signoff``.
     - ``signoff run`` on ``signoff/tfm_lane_eco.toml`` and
       ``signoff/tfm_eco.toml``; the ECO records in ``runs/``.
   * - 30
     - The plan said the geometry rules make the residual rise along the
       profile. A profile z = 640 + 100 sin(2 pi x / 2048) keeps every rule,
       yet with E = (0, -2500) and P = (-7000, 3000) its residual changes sign
       at samples 95, 102 and 117. The bisection ends in [94, 95), 37 samples
       later in time than sample 116, and the delay is valid. With a 250-unit
       wave, E = (-12000, -3500) and P = (-4000, 2000), every probe has
       f >= 0, so the delay is invalid although the residual changes sign at
       samples 14 and 15.
     - serious
     - The plan states the condition under which the residual rises along
       the profile, that where it fails the bisection ends at one of the sign
       changes, and that the flag means that no probed sample changed sign.
     - Cases ``wave100`` (final bracket [94, 95), valid) and ``wave250``
       (final bracket [0, 1), invalid).
   * - 31
     - On a flat profile at z = 640 with E = (-8100, -1000) and
       P = (-8160, 4000), the exact minimum lies between samples 0 and 1
       (995.17, 994.89 and 995.60 at samples 0 to 2), but every probe has
       f >= 0 and the delay is invalid. Near an end the 12-bit sign test can
       also turn an exact [1, 2) into [0, 1) and the reverse.
     - minor
     - The plan says that the interval from sample 0 to 1 is lost at the low
       end, that within about two samples of an end the flag follows the
       block's sign test, and that a profile should reach two or three
       samples past the pixels' region.
     - Case ``near_ends`` (ties in the block's arithmetic at samples 1 and
       255, brackets [1, 2) and [254, 255)).
   * - 32
     - The frozen lane's netlist drives ``res_delay[15]`` from a tie cell,
       since synthesis removed the constant register, so the ECO cannot just
       reconnect a register at the pin.
     - minor
     - The ECO adds the pin register with its clock and scan connection, and
       lists it under the ``[frozen]`` table's exceptions.
     - The ECO's difference report.
   * - 33
     - The count of 16 invalid delays in ``misses`` was stated three times,
       and N in ``FIGURE invalid_delays N`` could be read as the count of the
       whole workload run.
     - minor
     - N is the ``misses`` frame's count alone, checked against the count in
       the model's case file, and the workload frame has none.
     - Top-level testbench, workload run; goal ``bench_invalid_delays``.
   * - 34
     - A tile with an odd count pads bits 31:16 of its last beat with 0, which
       the delay table reads as a valid delay of 0.
     - minor
     - The interface says that the padding is not a delay and that its bit 15
       means nothing.
     - Cases ``miss0`` and ``miss255`` (one delay each).

Shared read port of the element table
-------------------------------------

The element table's two read multiplexers filled the north strip's east-west
tracks, so the AXI read and the distributor were made to share one. This
changes the architecture, and the changed plan and interface were read in the
same way, from the requirements and the changed documents alone. The reading
used a cycle model of the plan's issue wheel and credits for the frame-time
figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 35
     - A table read is taken, then ``axi_phase`` sticks high, so ``axi_clk``
       stops with the read flag set. A hold driven by the flag alone keeps the
       distributor from issuing for good, the last tile never fills and
       ``seq_done`` never comes, and neither reset can clear the flag.
     - moderate
     - The flag switches the select and holds the distributor only in the first
       core cycle of the handshake cycle, marked by a core register that
       follows the clock gate's enable. With the clock stopped that register
       stays low. The read data comes from the distributor's job-field
       registers.
     - Reasoning only. No bench run stops the phase during a table read; listed
       in the README.
   * - 36
     - The per-read cost of "up to two core cycles" is wrong: a job held for a
       cycle can miss its context's slot on a lane's 13-slot issue wheel, and a
       cycle model of the plan gave 5 cycles for one read.
     - moderate
     - The figure is removed. The interface states that with ``tile_ready``
       held high a frame under table reads at any rate stays within the bound
       on the frame time, and that the lengthening against the same frame
       without reads has no bound of its own. The plan gives its cause and
       the largest value found in simulation.
     - Bench run ``test=registers`` (its table reads, against 34,000 cycles).
       No bench run measures the lengthening; listed in the README.
   * - 37
     - "The frame-time limit applies to frames without table reads" narrows a
       limit that has no exception, and continuous reads at half the issue
       cycles leave no margin.
     - moderate
     - The exemption is removed. The hold is one core cycle per read, so
       continuous reads leave the distributor three of every four cycles, and
       the frame-time limit holds at any rate of reads.
     - Bench run ``test=registers``, whose table reads run a workload frame
       under continuous reads against 34,000 cycles.
   * - 38
     - The edge that loads the flag was ambiguous, a misaligned table address
       could set it, and its reset was not stated.
     - minor
     - The plan names the edge, limits the flag to aligned addresses 0x100 to
       0x1FC, and states that the AXI reset clears it.
     - Bench runs ``test=registers`` (a misaligned table read) and
       ``test=axi_reset``.
   * - 39
     - Resets said that a request may be taken in the first AXI cycle after the
       AXI reset ends, while the handshake takes it one AXI cycle after it is
       seen.
     - minor
     - Resets now says that the request is seen in that cycle and taken in the
       next.
     - Bench run ``test=axi_reset``.
   * - 40
     - The outcome of a read whose address changes before the handshake was not
       given.
     - minor
     - The interface states that its data and response are undefined and that
       nothing else changes.
     - None; the bench's master follows AXI4-Lite.
   * - 41
     - "The distributor issues no job in that cycle" cannot be checked at a
       port.
     - minor
     - The interface says the hold is seen at the ports only as a longer frame.
     - Bench run ``test=registers`` (its table reads).
   * - 42
     - The reason for the change named a record without its figures.
     - minor
     - The plan gives the detailed router's counts with and without the second
       multiplexer.
     - Runs top 30, 40 and 41.
   * - 43
     - A table write taken in the AXI cycle that holds a start acceptance is
       refused or applied depending on which core cycle's BUSY the register
       file sees, and the documents don't say which. This predates the shared
       port.
     - minor
     - Such a write is answered OKAY and applied. The frame keeps the
       settings copied at the acceptance and uses the new table word in every
       delay, since the distributor issues its first job after ``seq_ack``.
     - Reasoning only. No bench run takes a write at that edge; listed in the
       README.
