kaifeng-tfm interface
=====================

This document gives everything that is seen at the ports and registers of the
top level ``tfm`` and of the lane ``tfm_lane``. The function and the number
formats are in `plan <plan.rst>`__. All signals are active high unless their name ends
in ``_n``. A cycle is a cycle of ``clk`` unless it is called an AXI cycle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz; also the scan shift clock at 25 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset; hold low for at least 4 cycles
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset; hold low for at least 4 AXI cycles
   * - ``axi_phase``
     - in
     - 1
     - ``clk``
     - high in the core cycle that ends with a rising edge of the master's AXI clock
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - write data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (00) or SLVERR (10)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - read data handshake
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - read data and response
   * - ``seq_start``
     - in
     - 1
     - ``clk``
     - frame start request, held high until ``seq_ack``
   * - ``seq_ack``
     - out
     - 1
     - ``clk``
     - one-cycle pulse: the frame has started
   * - ``seq_busy``
     - out
     - 1
     - ``clk``
     - a frame is running
   * - ``seq_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse: the frame's last tile beat has left
   * - ``prof_valid``, ``prof_ready``
     - in, out
     - 1
     - ``clk``
     - profile beat handshake
   * - ``prof_data``
     - in
     - 64
     - ``clk``
     - one profile sample: x [15:0], z [31:16], tx [47:32], tz [63:48]
   * - ``prof_last``
     - in
     - 1
     - ``clk``
     - marks the last beat of a profile
   * - ``tile_valid``, ``tile_ready``
     - out, in
     - 1
     - ``clk``
     - tile beat handshake
   * - ``tile_data``
     - out
     - 32
     - ``clk``
     - two delays: the even one in [15:0], the odd one in [31:16], each with its invalid flag in its top bit
   * - ``tile_last``
     - out
     - 1
     - ``clk``
     - marks the last beat of a tile
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - ``clk``
     - test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``clk``
     - scan chains; chains 0 to 3 are the top's, 4k + 4 to 4k + 7 are lane k's

A transfer on a valid/ready pair takes place in a cycle where both are high.
Every output is driven from a register. ``scan_out`` shows the last register
of each chain and has no meaning in functional operation. It reads 0 in the
RTL, where the chains are not yet stitched.

Frame sequencer
---------------

The sequencer raises ``seq_start`` and holds it until it sees ``seq_ack``. The
block accepts the start in a cycle in which ``seq_start`` is high and all of
the following hold:

- no frame is running;
- the profile is valid (``STATUS.PROFILE_VALID``);
- no profile beat is accepted in the same cycle;
- the AXI domain is out of reset;
- the settings are valid (``STATUS.SETTINGS_INVALID`` is 0).

In the cycle after the acceptance, ``seq_ack`` is high for one cycle and
``seq_busy`` rises. The settings are copied at the acceptance. A settings or
table write taken at the AXI edge that ends the acceptance cycle is answered
OKAY and applied. The frame keeps the settings copied at the acceptance and
uses the new table word in every delay. ``seq_start`` may still be high in
the ``seq_ack`` cycle; it is ignored while a frame runs.
A start that is requested while no frame runs and is not accepted is refused:
it stays pending, and ``STATUS.START_REFUSED`` is set. The frame ends when the
last beat of its last tile is transferred. In the next cycle ``seq_done`` is
high for one cycle and ``seq_busy`` falls.

The frame time is counted from the cycle of ``seq_ack`` to the cycle of the
last tile beat, both included. With ``tile_ready`` held high, a frame of N
delays takes at most 2N + 1,232 cycles, so a frame of 256 pixels by 64
elements takes at most 34,000. The plan derives the bound under Throughput.

Profile stream
--------------

A profile is 256 beats, sample 0 first, with ``prof_last`` on beat 256.
``prof_ready`` is high when no frame runs and the core is out of reset. It
falls in the cycle after a start is accepted and rises in the cycle after the
frame ends. A frame cannot start in a cycle in which a beat is accepted, so
when a start and the first beat of a load meet in one cycle, the beat is
accepted and the start waits. The outcome of a beat is seen in STATUS and by
the start conditions from the next cycle.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - first accepted beat of a load
     - written to address 0; ``PROFILE_VALID`` falls and ``LOADING`` rises
   * - beat n of 256
     - written to address n - 1
   * - ``prof_last`` on beat 256
     - ``LOADING`` falls and ``PROFILE_VALID`` rises
   * - ``prof_last`` on an earlier beat
     - ``LOADING`` falls; the profile stays invalid
   * - beats after beat 256 without ``prof_last``
     - accepted and discarded; the profile stays invalid
   * - ``prof_last`` on a beat after beat 256
     - ``LOADING`` falls; the profile stays invalid
   * - core reset
     - ``PROFILE_VALID`` and ``LOADING`` fall; the next accepted beat starts a new load at address 0

A start is refused from the first beat of a load until a valid profile has
been loaded, so a frame never runs on a partial or shifted profile.

Tile stream
-----------

Tiles leave in order, tile 0 first. A full tile is 512 beats. The last tile of
a frame holds ``N mod 1024`` delays when that is not zero, and is sent as
``ceil(delays / 2)`` beats. When its delay count is odd, bits 31:16 of its last
beat are 0. That half-word is padding, not a delay, and its bit 15 means
nothing. ``tile_last`` is high on the last beat of every tile. Once
``tile_valid`` is high, it stays high with ``tile_data`` and ``tile_last``
unchanged until the beat is transferred. From a tile's first beat to its
last, ``tile_valid`` stays high, so its beats leave in every cycle in which
``tile_ready`` is high.

Each delay is a 16-bit half-word:

.. list-table::
   :header-rows: 1

   * - bits
     - meaning
   * - 14:0
     - the delay in sample periods through the last probe's sample, saturated at 32,767
   * - 15
     - 1 when the delay is invalid, 0 otherwise

A delay is invalid when its bisection converged at an end of the profile, that
is when all 8 probes moved the same bound and the final bracket is [0, 1)
(every probe had f >= 0) or [255, 256) (every probe had f < 0). The flag
means that the bisection found no sign change inside the profile, which on a
profile that waves is not the same as having no refraction point on it (the
plan's Bisection section gives the limits). Sample 0 is never probed, so a refraction
point exactly at sample 1 whose sign test gives f >= 0 also ends in [0, 1) and
is invalid, while one exactly at sample 255 ends in [254, 255) and is valid.
Final brackets [1, 2) and [254, 255) are valid. Bits 14:0 of an invalid delay
are computed exactly as for a valid one, so they give the time through sample 1
or 255, and a valid delay has bit 15 at 0 and is unchanged bit for bit. The
block carries bit 15 unchanged from the lane to ``tile_data``. The plan gives
the full definition under Bisection and Delay. The flag is a late change to
the frozen design and is applied to the lane as an ECO, described in the plan
under Invalid delays as an ECO. The top level and every port stay as they are.

Register map
------------

The register file is on ``axi_clk``. Addresses are byte addresses; every
register is 32 bits. Byte strobes apply to every writable byte.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x54464D01
     - constant
   * - 0x004
     - STATUS
     - RO, W1C
     - see below
     - frame and profile state
   * - 0x008
     - FRAMES
     - RO
     - 0
     - frames completed since the core reset, wrapping at 2^32
   * - 0x010
     - GRID_ORIGIN
     - RW
     - 0
     - x0 [15:0], z0 [31:16], signed coordinates
   * - 0x014
     - GRID_STEP
     - RW
     - 0
     - dx [15:0], dz [31:16], signed coordinates
   * - 0x018
     - GRID_SIZE
     - RW
     - 0
     - nx [8:0], nz [24:16], each 1 to 256; other bits read 0
   * - 0x01C
     - ELEMENTS
     - RW
     - 0
     - ne [6:0], 1 to 64; other bits read 0
   * - 0x020
     - WEDGE
     - RW
     - 0
     - s1 [15:0], s1sq [31:16]
   * - 0x024
     - PART
     - RW
     - 0
     - s2 [15:0], s2sq [31:16]
   * - 0x100 + 4e
     - ELEMENT[e], e = 0 to 63
     - RW
     - none
     - ex [15:0], ez [31:16], signed coordinates

STATUS fields:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - access
     - reset
     - meaning
   * - 0
     - BUSY
     - RO
     - 0 (core reset)
     - a frame is running
   * - 1
     - PROFILE_VALID
     - RO
     - 0 (core reset)
     - a complete profile has been loaded
   * - 2
     - LOADING
     - RO
     - 0 (core reset)
     - a load has begun and not ended
   * - 3
     - START_REFUSED
     - W1C
     - 0 (core reset)
     - a start was requested while no frame ran and was not accepted
   * - 4
     - SETTINGS_INVALID
     - RO
     - 1 (AXI reset)
     - nx, nz or ne is out of its range
   * - 5
     - PHASE_ERROR
     - W1C
     - 0 (core reset)
     - ``axi_phase`` had the same value in two consecutive cycles
   * - 31:6
     -
     - RO
     - 0
     - reserved

Writes to STATUS clear each W1C bit written with 1 and change nothing else.
The clear reaches the core one to two cycles after the write is taken. When an
event that sets the bit and the clear meet in one cycle, the event wins.
FRAMES counts up in the cycle after ``seq_done``. SETTINGS_INVALID follows a
settings write from the next core cycle, in STATUS and in the start
conditions.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - read of a listed register
     - OKAY with its value
   * - write of a RW register or of STATUS while no frame runs
     - OKAY; the write is applied
   * - write of GRID_ORIGIN to PART or of ELEMENT[e] while a frame runs
     - SLVERR; nothing changes
   * - write of STATUS while a frame runs
     - OKAY; the write is applied
   * - write of ID or FRAMES
     - SLVERR; nothing changes
   * - any access to an address that is not listed or not a multiple of 4
     - SLVERR; a read returns 0 and a write changes nothing

The register file reads the core's registers at the AXI edge that takes an
access. "While a frame runs" means that BUSY is 1 in the last core cycle of the
AXI cycle in which the write is taken, and a read returns STATUS and FRAMES as
they stand in the last core cycle of the AXI cycle in which it is taken.

Handshakes
~~~~~~~~~~

The slave holds one write and one read at a time. ``axi_awready`` and
``axi_wready`` are registered and rise together, for one AXI cycle, in the
AXI cycle after ``axi_awvalid`` and ``axi_wvalid`` are both seen high, when no
write response is pending or the pending one is accepted in that cycle. The
write is taken in that cycle, and ``axi_bvalid`` rises in the next AXI cycle
and stays high until ``axi_bready``. Reads work the same way with
``axi_arready``, and ``axi_rvalid`` stays high with its data until
``axi_rready``. A master may raise ``axi_awvalid`` and ``axi_wvalid`` in any
order. The slave waits for both.

A read and a write taken in the same AXI cycle are independent. When they name
the same register, the read returns the value from before the write.

The master must hold ``axi_araddr`` unchanged from the AXI cycle in which it
raises ``axi_arvalid`` until the read is taken, as AXI4-Lite requires. When the
address changes before the handshake, the read's data and response are
undefined, and nothing else changes. A read of ELEMENT[e] borrows the table's
read port from the job distributor for the first core cycle of the AXI cycle
in which it is taken. Reads of the table during a frame never change a delay.
With ``tile_ready`` held high, a frame under table reads at any rate stays
within the bound on the frame time under Frame sequencer. It can end later
than the same frame without reads, and that lengthening has no bound of its
own. The plan gives its cause and the largest value found.

Resets
------

Each reset is synchronized to its own clock, both when it is asserted and when
it is released, so the block sees it two to three cycles of that clock after
the port changes. Nothing in the other domain is reset.

.. list-table::
   :header-rows: 1

   * - event
     - core reset (``rst_n``)
     - AXI reset (``axi_aresetn``)
   * - frame in progress
     - abandoned; ``seq_busy`` falls, no ``seq_done``
     - runs to its end on its copied settings
   * - tile stream
     - ``tile_valid`` and ``tile_last`` fall, also in the middle of a tile; ``tile_data`` keeps its last value; the beamformer must be reset with the core
     - unaffected
   * - profile load
     - abandoned; the profile is invalid until a full load
     - unaffected
   * - profile and tile memories
     - contents kept but unused
     - unaffected
   * - settings and element table
     - unaffected
     - settings cleared to 0, element table kept
   * - STATUS BUSY to PHASE_ERROR, FRAMES
     - cleared
     - SETTINGS_INVALID reads 1 again
   * - ports while in reset
     - ``prof_ready``, ``tile_valid``, ``seq_ack``, ``seq_busy``, ``seq_done`` low; ``seq_start`` ignored
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` low
   * - start requests
     - ignored until the reset ends
     - refused while the AXI domain is in reset, and afterwards until the settings are valid again
   * - AXI accesses
     - served; the register file sees the core registers' reset values
     - not accepted

In the first cycle after a reset ends, every port behind it works normally: a
profile beat may be accepted and a start may be accepted if a valid profile has
been loaded since. In the first AXI cycle after the AXI reset ends, an AXI
request is seen, and it is taken in the next AXI cycle, as the handshakes
above describe.

Clock phase
-----------

``axi_phase`` must alternate every cycle. It is registered at its pin, and the
registered value, inverted, enables the gate of ``axi_clk`` for the next rising
edge. When it has the same value in two consecutive cycles, PHASE_ERROR is set.
``axi_clk`` then stops (while it stays high) or runs at the core rate (while it
stays low), and AXI4-Lite timing is not met until the phase alternates again.

Lane ports
----------

All lane ports lie on the lane's column-facing edge, and each has a register
at the pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from a top register
   * - ``job_valid``
     - in
     - 1
     - a job is on the link
   * - ``job_px``, ``job_pz``
     - in
     - 16 each
     - pixel coordinates
   * - ``job_ex``, ``job_ez``
     - in
     - 16 each
     - element coordinates
   * - ``job_slot``, ``job_offset``
     - in
     - 1, 10
     - tile memory and delay position in the tile
   * - ``job_credit``
     - out
     - 1
     - one job-queue entry freed
   * - ``fetch_addr``, ``fetch_read``
     - out
     - 8, 1
     - profile address and read enable
   * - ``fetch_xz``, ``fetch_tangent``
     - in
     - 32 each
     - profile data, valid from the falling edge in the cycle after the address
   * - ``res_valid``
     - out
     - 1
     - a result is on the link
   * - ``res_delay``
     - out
     - 16
     - the delay in bits 14:0, the invalid flag in bit 15
   * - ``res_slot``, ``res_offset``
     - out
     - 1, 10
     - from the job
   * - ``res_credit``
     - in
     - 1
     - one result-buffer entry freed in the top
   * - ``cfg_s1``, ``cfg_s2``, ``cfg_s1sq``, ``cfg_s2sq``
     - in
     - 16 each
     - the frame's slownesses; they must hold from the cycle of the frame's first ``job_valid`` until its last ``res_valid``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's four chains

The lane takes a job in each cycle in which ``job_valid`` is high at its pin
register, and the top sends a job only while it holds a credit for that lane
(8 after reset). The lane sends a result only while it holds a credit (4 after
reset). A credit may return in any cycle after the result that it frees.
Results leave in the order the finish unit completes them, which is
not the order of the jobs; the tile slot and offset identify each.

The lane registers ``rst_n`` at its pin. ``job_credit``, ``fetch_read`` and
``res_valid`` are low from the second cycle after ``rst_n`` falls at the pin,
and jobs and credits are taken from the cycle after it rises.

A profile read takes three cycles at the lane pins: ``fetch_addr`` and
``fetch_read`` leave a register at the start of cycle 1, the memory latches
them at the end of cycle 1, and the data is registered at the lane's pins at
the end of cycle 2.
