kaifeng-tfm design plan
=======================

kaifeng-tfm is the total-focusing-method delay generator of a 64-channel
phased-array flaw detector. For every pixel P of a programmed grid and every
element E of a wedge-coupled array, it searches a 256-sample profile of the
wedge-to-part interface for the point I where Snell's law holds, and writes the
travel time from E to I (wedge) plus I to P (part) as a 16-bit delay in sample
periods. Delays leave the block in tiles of 1,024 for the beamformer.

The block is implemented in sky130hd at 100 MHz. The top level ``tfm`` holds
four instances of the hardened lane ``tfm_lane``, four profile SRAMs and two
tile SRAMs. What you see at the ports and registers is specified in
`interface <interface.rst>`__. This document is the specification of the function, its
number formats, the lane pipeline, the floorplan, the clocks and the power
grid.

Algorithm
---------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit
   * - coordinates x, z of elements, pixels and profile samples
     - signed 16 bits
     - 1/128 mm (7.8125 um); z grows into the part
   * - unit tangent tx, tz of a profile sample
     - signed 16 bits, 14 fraction bits
     - 1.0 = 16,384
   * - slowness s1 (wedge), s2 (part)
     - unsigned 16 bits, 16 fraction bits
     - sample periods per coordinate unit
   * - squared slowness s1sq, s2sq
     - unsigned 16 bits, 16 fraction bits
     - ``round(s * s / 65,536)`` of the written s, written by software
   * - delay
     - unsigned 15 bits in bits 14:0 of a 16-bit field, bit 15 marks an invalid delay
     - sample periods

A slowness is fs/c expressed per coordinate unit. At fs = 100 MHz, a
wedge with c1 = 2.33 mm/us gives s1 = 100 / 2.33 / 128 = 0.3353 samples per
unit, written as round(0.3353 x 65,536) = 21,974. The squares are computed
from the written values, ``s1sq = round(s1 * s1 / 65,536)``, here 7,368.

The profile must be sampled in the direction of increasing x, with the tangent
of every sample pointing towards the next sample, and every element must lie
above the profile (on the wedge side) and every pixel below it. Every leg
component must fit 16 bits (the geometry fits a window of 256 mm), and every
leg must be shorter than 256 mm so that its 12-bit projections do not
saturate. Outside these rules the block still produces a delay, exactly as
specified below, but it has no physical meaning.

The residual f below is the derivative of the travel time s1 \|a\| + s2 \|b\|
with respect to arc length along the profile. With c1 and c2 the cosines of
the angles between the legs a and b and the profile's normal towards the part,
and k the curvature, positive where the profile bends towards the part, the
residual rises wherever

``s1 * c1^2 / |a| + s2 * c2^2 / |b| + k * (s1 * c1 - s2 * c2) > 0``

If this holds along the whole profile, the travel time is convex along it, and
the residual changes sign at most once, at the travel time's minimum. A flat
profile (k = 0) always meets it. On a curved profile the curvature term can
outweigh the others where a leg is long or meets the profile at a grazing
angle, even at a radius of curvature of 100 mm. Where the condition fails, as
it can on a profile that waves, the residual can change sign several times,
and the bisection then ends at one of the sign changes, which need not be the
sample with the shortest travel time.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~

All arithmetic is on integers. ``rnd(v, k)`` is ``(v + 2^(k-1)) >> k`` with an
arithmetic shift, that is rounding half up. ``satN(v)`` clamps v to the signed
N-bit range [-2^(N-1), 2^(N-1) - 1].

The probe
~~~~~~~~~

A probe of sample i for element E = (ex, ez) and pixel P = (px, pz) reads the
sample's point (x, z) and tangent (tx, tz) and computes:

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - 16-bit legs
     - ``ax = sat16(x - ex)``, ``az = sat16(z - ez)``, ``bx = sat16(px - x)``, ``bz = sat16(pz - z)``
   * - 12-bit legs and tangent
     - ``ax12 = sat12(rnd(ax, 4))`` and likewise az12, bx12, bz12; ``tx12 = sat12(rnd(tx, 4))``, ``tz12 = sat12(rnd(tz, 4))``
   * - projections
     - ``at = sat12(rnd(ax12*tx12 + az12*tz12, 10))``, ``an = sat12(rnd(ax12*tz12 - az12*tx12, 10))``, and bt, bn likewise from b
   * - squares
     - ``at2 = at*at``, ``an2``, ``bt2``, ``bn2``; ``alen2 = at2 + an2``, ``blen2 = bt2 + bn2``
   * - cross products
     - ``left = s1sq * at2 * blen2``, ``right = s2sq * bt2 * alen2``, exact (at most 62 bits)
   * - sign of the residual
     - see below

The residual is f = s1 at / \|a\| - s2 bt / \|b\|. Its sign is found without a
divide or a root. When at and bt differ in sign, the sign of at decides;
otherwise the squared terms are compared, and the common sign sets the
direction. Here "negative" means less than zero, so a zero projection counts
as non-negative.

.. list-table::
   :header-rows: 1

   * - at
     - bt
     - f < 0 when
   * - negative
     - non-negative
     - always
   * - non-negative
     - negative
     - never
   * - non-negative
     - non-negative
     - ``left < right``
   * - negative
     - negative
     - ``left > right``

Bisection
~~~~~~~~~

The bracket starts as [lo, hi) = [0, 256). Each probe takes
``mid = (lo + hi) / 2`` and sets ``lo = mid`` when f < 0, else ``hi = mid``.
After exactly 8 probes the bracket holds one sample. Sample 0 is never probed.
Because the bracket width after k probes is 256 >> k, a context stores only
lo and the probe count k, and ``mid = lo + (128 >> k)``.

The delay is taken from the last probe, whose sample m8 is one end of the final
bracket: m8 = lo when its f < 0, else m8 = hi = lo + 1. The last probe is the
sample that the delay describes in every case, including the ends of the
profile.

A bisection converges at an end of the profile when every one of its 8 probes
moved the same bound. The final bracket is then [0, 1), with a final lo of 0,
when every probe had f >= 0, or [255, 256), with a final lo of 255, when every
probe had f < 0. Its delay is marked invalid in bit 15 (see `Delay`_), and
every other final bracket gives a valid delay. The flag means that the
bisection found no sign change inside the profile. Where the residual changes
sign once, the ray then has no refraction point on the profile. On a profile
that waves, the flag says only that no probed sample went the other way, and a
bisection that ends inside the profile can miss a better sign change elsewhere.
Because sample 0 is never probed, the interval from sample 0 to sample 1 is
lost at the low end, while one from sample 254 to 255 is kept. Within about two
samples of either end the flag follows the block's 12-bit sign test, not the
exact geometry, so a profile should reach two or three samples past the region
that the pixels need.

.. list-table::
   :header-rows: 1

   * - final bracket
     - signs of the probes
     - m8
     - delay
   * - [0, 1)
     - f >= 0 at every probe, sample 1 included
     - 1
     - invalid
   * - [1, 2)
     - f >= 0 at samples 128 to 2, f < 0 at sample 1
     - 1
     - valid
   * - [254, 255)
     - f < 0 at samples 128 to 254, f >= 0 at sample 255
     - 255
     - valid
   * - [255, 256)
     - f < 0 at every probe, sample 255 included
     - 255
     - invalid

The two ends are not alike, because sample 0 is never probed. A final bracket
of [0, 1) only says that f >= 0 at sample 1, so the block cannot tell a
refraction point at the profile's first samples from one before the profile.
Such a delay is invalid even when the point lies exactly at sample 1: a sign
test that gives f = 0 there counts as f >= 0, and the bracket ends in [0, 1).
At the other end sample 255 is probed, so a point exactly at sample 255, with
f = 0 there, ends in [254, 255) and gives a valid delay through sample 255.
Only f < 0 at sample 255 puts the point beyond the profile's last sample.

Delay
~~~~~

The finish unit uses the unrounded 16-bit legs of the last probe:

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - squared lengths
     - ``asq = ax*ax + az*az``, ``bsq = bx*bx + bz*bz`` (at most 32 bits)
   * - lengths, 2 fraction bits
     - ``ra = isqrt(16 * asq)``, ``rb = isqrt(16 * bsq)``, where isqrt is the integer floor of the square root (18 bits)
   * - travel time, 18 fraction bits
     - ``t = s1 * ra + s2 * rb``
   * - delay
     - ``min(32767, rnd(t, 18))``

The delay saturates at 32,767 and fills bits 14:0 of the 16-bit field. Bit 15
is 1 when the bisection converged at an end of the profile (final bracket
[0, 1) or [255, 256)), and 0 otherwise. Bits 14:0 of an invalid delay hold the
delay computed exactly as for a valid one, through the last probe's sample and
saturated at 32,767, so a valid delay is the same bit for bit as without the
flag. An invalid saturated delay reads 0xFFFF.

Accuracy
~~~~~~~~

Against the exact travel time s1 \|a\| + s2 \|b\| through the last probe's
sample, with s1 and s2 taken as exact, the delay is low by less than
0.25 (s1 + s2) samples from the roots and off by at most 0.5 from the final
rounding. For s1 + s2 below 1 sample per unit (any wedge and part slower than
0.78 mm/us at 100 MHz), the error is below 0.75 sample.

The bisection works on 12-bit projections, so where the residual is small the
sign can be wrong, and the search can end some samples from the best sample.
Where the residual changes sign more than once, the search can end at a sign
change far from it. Against the exact minimum of the travel time over the
profile, the delay therefore has no stated bound. The travel time is
stationary at the refraction point (Fermat's principle), so a sample near it
costs little, and less as the legs grow. The reference model compares the
delay with the minimum over all 256 samples of the exact travel time, and the
table below gives the workload frame as an example.

.. list-table::
   :header-rows: 1

   * - workload frame, 16,384 delays (``model/accuracy.py``)
     - largest
     - mean
   * - delay against the exact minimum over the 256 samples
     - 0.633
     - 0.255
   * - delay against the exact time through the last probe's sample
     - 0.631
     - 0.256

The last probe's sample lies 0, 1 or 2 samples from the best one for 7,285,
8,723 and 376 delays. The ``ends`` case lies outside the geometry rules, so its
delays at the ends of the profile differ from the exact minimum by up to 54
samples, as specified, and are marked invalid.

Frame order
~~~~~~~~~~~

A frame covers a grid of nx by nz pixels and ne elements. Pixel (ix, iz) lies
at (x0 + ix dx, z0 + iz dz), computed with 16-bit wrap-around. Delay number
``d = (iz * nx + ix) * ne + e`` is the delay of pixel (ix, iz) and element e.
A frame holds N = nx nz ne delays, at most 4,194,304.

Tile t holds delays 1,024 t to 1,024 t + 1,023 (fewer for the last tile). Delay
d is the half-word ``d mod 2`` of word ``(d mod 1,024) / 2`` of its tile: even
delays in bits 15:0, odd delays in bits 31:16.

Architecture
------------

Levels and units
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level or unit
     - module
     - contents
   * - top
     - ``tfm``
     - AXI4-Lite slave and register file on ``axi_clk``, element table (64 x 32 flops, no reset),
       frame control with the settings copy, job distributor, profile loader, tile writer and
       streamer, ``axi_clk`` gate, reset synchronizers, link pipeline registers
   * - lane (4 instances)
     - ``tfm_lane``
     - job queue, context array and issue wheel, residual loop, finish unit, result FIFO
   * - profile memory (4)
     - ``tfm_profile_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - tile memory (2)
     - ``tfm_tile_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - wrappers
     - ``tfm_clock_gate``, ``tfm_sync``, ``tfm_reset_sync``
     - ``sky130_fd_sc_hd__sdlclkp_*``, two-flop synchronizer, reset synchronizer

Lanes ``u_lane0`` (north-west), ``u_lane1`` (north-east), ``u_lane2``
(south-west) and ``u_lane3`` (south-east). Profile copy 0 (``u_profile_xz0``,
``u_profile_tangent0``) serves lanes 0 and 1, copy 1 (``u_profile_xz1``,
``u_profile_tangent1``) lanes 2 and 3. The xz memory holds x in bits 15:0 and z
in bits 31:16, the tangent memory tx and tz. West lanes read through port 0,
which the profile loader shares through a multiplexer next to each memory.
East lanes read through port 1. Tile t goes to ``u_tile0`` when t is even and
``u_tile1`` when it is odd.

Lane pipeline
~~~~~~~~~~~~~

A lane holds ``CONTEXTS`` thread contexts, each one pixel-element pair with its
pixel and element coordinates, tile slot and offset, lo, the probe count and an
active bit. The issue wheel has W = max(CONTEXTS, 13) slots. Context c owns
slot c; slots from CONTEXTS to W - 1 stay idle. In each cycle the wheel
advances one slot, so a context issues one probe every W cycles without
arbitration.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - read the context of the current slot, compute mid, register ``fetch_addr`` and ``fetch_read`` at the lane pins
   * - S1
     - the address crosses to the profile column; the SRAM latches it at the end of the cycle
   * - S2
     - SRAM read, data after the falling edge, registered at the lane pins
   * - S3
     - 16-bit and 12-bit legs, with the rounding constant in the subtracting adder; the 12-bit tangent recoded into radix-4 Booth digits
   * - S4
     - each projection as the Booth rows of its two 12 x 12 products and the rounding constant, compressed to three rows
   * - S5
     - the three-row sums, rounded and saturated to the four 12-bit projections
   * - S6
     - the four squares as carry-save rows, and at2, bt2, alen2, blen2 as two rows each
   * - S7
     - the two-row sums: at2, bt2, alen2, blen2
   * - S8
     - ``at2 * blen2`` and ``bt2 * alen2`` as three carry-save rows each
   * - S9
     - the two 46-bit products
   * - S10
     - each times ``s1sq`` or ``s2sq`` as three carry-save rows
   * - S11
     - the sign of ``left - right`` from the six rows, a carry-free zero test for the case of two negative projections, and the sign table
   * - S12
     - bracket update and context write-back; a finished context hands its legs to the finish unit and is reloaded from the job queue

Each wide product leaves carry-save rows in its first stage and is added in the
stage after it, so that no stage holds both a multiplier tree and a long
carry-propagate adder. The slowness digits are recoded one cycle ahead, which
is safe because ``cfg_`` holds from a frame's first job to its last result.

The loop is 13 stages, one below the limit of 14. Write-back is in S12 and a
context's next slot comes W >= 13 cycles after its last, so no bypass is
needed. A context that finishes its eighth probe passes the probe's 16-bit legs
with its tile slot and offset to the finish unit, together with the invalid
flag that its final lo of 0 or 255 gives, and is reloaded in the same cycle;
an idle context is loaded in its S12 slot when the job queue holds a job. When the finish unit cannot accept, the context keeps lo and the count of
7 and repeats its eighth probe in its next slot. No slot is lost to a reload.

The finish unit squares the legs in carry-save form, takes one root per cycle
for a leg (so one pair every two cycles, against one pair every eight cycles
that a full lane produces), multiplies by s1 or s2, adds, rounds and
saturates. The root takes 14 stages, two bits a stage for the first four and
one bit a stage after, and a pair takes 22 cycles from acceptance to the FIFO. Results enter a
4-entry FIFO behind the ``res_`` port. The FIFO reserves an entry for each pair
when the finish unit accepts it, with the slot, offset and invalid flag, and
the finish unit fills the entries with their delays in the same order. The
flag therefore takes no place in the finish unit, and ``res_delay`` takes bit
15 from the entry and bits 14:0 from its delay. The finish unit accepts a pair
only while the pairs it holds and the FIFO's entries leave room for it, so the
FIFO never overflows.

CONTEXTS is the lane's only parameter. The throughput holds while CONTEXTS is
at least the loop depth of 13 and falls as CONTEXTS / 13 below it. The chosen
value is given in `Size`_.

Links between the top and the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``job_`` and ``res_`` links have registers on both sides and one in the
column strip, so they use credits instead of a ready signal. The lane's job
queue has 8 entries and the distributor starts with 8 credits for each lane.
The top's result buffer for each lane has 4 entries and the lane starts with 4
credits. A receiver returns one credit, as a one-cycle pulse on ``job_credit``
or ``res_credit``, for each entry it frees. The round trip of either link is 7
cycles, so 8 job credits keep a lane supplied and 4 result credits carry a
lane's one result every 8 cycles.

Throughput
~~~~~~~~~~

Every delay takes 8 probes, and four lanes issue four probes per cycle, so the
steady state is one delay every two cycles, 32,768 cycles for 256 pixels by
64 elements (16,384 delays). Once the lanes are full, the
distributor keeps every job queue supplied (it can issue one job per cycle
against the two cycles per job of four lanes), so every slot of every lane
issues a probe, and N delays take 2N cycles. A lane's contexts start about 4
cycles apart while the lanes fill, and its jobs need not divide by its 13
contexts, so some contexts are idle in the last round. Together these add up
to about 100 cycles. The links, the finish unit, the tile writer and the
streamer add about 40 cycles. The last tile's words complete out of order, so
it leaves only when it is complete, and after the tile before it, which adds
up to 512 beats. That is about 650 cycles over 2N. The bound that
`interface <interface.rst>`__ gives under Frame sequencer, which is the
specification's 34,000 cycles at 256 x 64, leaves about 580 cycles of margin.
The workload run of the testbench prints the frame time as
``FIGURE frame_cycles N`` (33,418 cycles, 2N + 650).

Memories
~~~~~~~~

A profile load writes its 256 beats to address 0 to 255 of all four profile
memories through port 0. The distributor issues the jobs of tile t only after
tile t - 2 has left, so the two tile memories never hold parts of more than
two tiles. The tile writer takes at most one result per cycle, from the four
result buffers in round-robin order, and writes its half-word through port 0
with the write mask. It counts the delays of each tile. A tile is complete when
its count reaches 1,024, or for the last tile of a frame the remainder of N;
the streamer then reads it through port 1 in order of tiles.

The element table has one 64-to-1 read multiplexer, which the distributor and
AXI reads of ELEMENT[e] share. The register file raises ``axi_arready`` at the
AXI edge after the one at which it sees ``axi_arvalid``, and AXI4-Lite holds
the address from then until the handshake. At that same edge it registers a
flag, set when the waiting read is aligned and lies in 0x100 to 0x1FC, and the
word e. The flag is 0 in every other AXI cycle and is cleared by the AXI
reset. In the first core cycle of the handshake cycle (the cycle after an
enabled edge of the clock gate, marked by a core register) the flag switches
the select from the distributor's element index to e and holds the
distributor's issue. The distributor's job-field registers take the
multiplexer's output in every core cycle, whether or not a job issues, so at
the end of the handshake cycle the read data is taken from them, where that
first core cycle left the table word. The AXI address then reaches only the
decode of the other registers, and the multiplexer's output has one
destination, a core cycle away. With a second multiplexer for AXI reads, the
detailed router still had 42,308 violations after two iterations, 95% of them
in the north strip, and 10,628 without it (runs/top_12_element_table.rst).

While the phase alternates, a read of the table takes one core cycle from the
distributor. The distributor issues at most one job per core cycle, to the
next lane in turn that has a credit, and reads are taken at most in every
other AXI cycle, so under continuous table reads it keeps three of every four
core cycles against the one in two at which the four lanes take jobs. With
``tile_ready`` held high, reads therefore delay jobs mainly while the lanes
fill at the start of a frame, where the first 52 jobs leave within 70 cycles
instead of 52. The frame's end moves by more than that. A job that reaches its
lane later can miss the slot of the context that would have taken it, so the
contexts start in other slots. A context's hand-off to the finish unit is
refused when the unit took a pair in the cycle before or the lane's four
result entries are reserved, and the context then waits a whole turn of the
13-slot issue wheel. Another start pattern refuses other hand-offs and ends
the last round differently, so a frame can end later by a turn of the wheel on
top of the delay of the first jobs, and by more under some lower rates of
reads than under the highest. No bound on this lengthening is derived.
Simulation with a read driver that the testbench does not contain covered 861
frame sizes from 1 to 1,040 delays and 32 larger ones up to 16,384 delays,
each with reads at the highest rate at eight start phases and with random
patterns of reads, and a search for the worst pattern on 15 of the sizes. The
largest lengthening found was 32 cycles, 20 with reads at the highest rate,
and 3 for the 256 x 64 frame. The longest frame under reads took 2N + 653
cycles, inside the bound that `interface <interface.rst>`__ gives under Frame
sequencer. When ``axi_clk`` stops, the core register stays low, so a read left
waiting never holds the distributor. While the phase does not alternate, a
table read can return a wrong word, as other AXI timing is then not met
either.

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - port ``clk``
     - 10 ns
     - ``func``
   * - ``axi_clk``
     - output of the ``tfm_clock_gate`` instance, enabled in alternate core cycles
     - 20 ns
     - ``func``
   * - ``clk``
     - port ``clk``
     - 40 ns
     - ``shift``

The system divides the core clock for its AXI4-Lite master and gives the block
the phase: ``axi_phase`` is high in the core cycle that ends with a rising AXI
clock edge. It is registered at its pin without reset, and the gate is enabled
by the inverted registered value, which equals ``axi_phase`` one cycle on as
long as it alternates. So ``axi_clk`` is in phase with the master's clock and
the enable has a full cycle. A sticky status bit records a phase that stops
alternating. The AXI4-Lite ports are timed against ``axi_clk`` at its mean
arrival, every other interface against ``clk``. In ``shift`` mode ``scan_en``
and ``scan_mode`` are 1 by case analysis and the clock gate passes every edge.

Both resets are synchronized to their own clocks for assertion and release,
and every register in the top and the lanes that has a reset uses it
synchronously. A reset therefore changes every register on a timed clock edge,
and a reset of one domain cannot reach the other domain's registers through an
untimed clear path. Each lane gets the synchronized core reset as a registered
signal and registers it again at its pin. In ``scan_mode`` each synchronizer's
output is replaced by its port, so a tester controls the reset directly. Shift
never clears a chain, because no register has an asynchronous clear.

Frame settings (grid, slownesses and their squares, element count) are copied
into core registers at the start handshake, and the lanes' ``cfg_`` ports and
the distributor use that copy. The element table is not copied. Instead,
writes to the table and to the settings during a frame are answered with
SLVERR and not applied.

Size
~~~~

The first synthesis of the lane at CONTEXTS 16 gave 29,673 cells with a
delay-relaxed mapping, and about 36,000 with the flow's mapping. The loop's
stages did not meet the slow corner, so the wide products were split into
carry-save stages, and the flow maps for delay. The lane now synthesizes to
44,528 cells (36,015 without buffers and inverters, 4,935 flops) at CONTEXTS
13, and to 45,576 at CONTEXTS 16. Each context costs about 350 cells, and
CONTEXTS 13 comes nearest the estimate of 18,000 cells, so CONTEXTS is 13, the
loop depth. The lane is about 2.5 times its estimate, because the 62-bit cross
products and the finish unit's root dominate, not the contexts. The top
synthesizes to 17,936 cells (15,928 without buffers and inverters, 3,818
flops) with the element table's shared read port, against its estimate of
13,000. Both stay under the specification's
synthesized cell limits of 54,000 (lane) and 39,000 (top).

Floorplan
~~~~~~~~~

The lane is sized from its synthesized cell area at 50% utilization, scan
flops, taps and endcaps counted, and its outline is frozen from RTL freeze on.
The lane band and the column set the die's width. The die's height is the
largest that the die-area goal of 6.4 mm2 allows at that width, which keeps the
specified aspect of 1.4:1 within 0.01, and the north strip takes the height
that the band and the south strip leave:

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value (um)
   * - lane core area
     - (cells + scan twins + endcaps) / (0.50 - tap share)
     - 661,100
   * - lane outline
     - 384 rows of 2.72 um, width from the area, snapped to two sites
     - 642.16 x 1,055.36
   * - lane band
     - 2 x lane height + 29.92 channel
     - 2,140.64
   * - profile column
     - 479.78 + 2 x 180 strip, on the site grid
     - 839.96
   * - profile gaps
     - (band - 4 x 397.5) / 4, one above each memory, with the SRAM tops on
       the 6.9 um grid
     - about 137
   * - south strip
     - streamer band 41.12 + tile memory 416.54 + writer band 37.38
     - 495.04
   * - core margins
     - 10 sites on each side, 2 rows at the bottom and top
     - 4.6 and 5.44
   * - die width
     - 2 x 642.16 + 839.96 + 2 x 4.6
     - 2,133.48
   * - north strip
     - 6.4 mm2 / die width - band - south strip - 2 x 5.44, down to a row
     - 350.88
   * - die
     - 2,133.48 by (495.04 + 2,140.64 + 350.88 + 2 x 5.44)
     - 2,133.48 x 2,997.44 (1.4050:1, 6.395 mm2)

The west lanes are placed R0 with their pins on the east edge, and the east
lanes MY, so that every lane's port edge faces the column. The profile
memories are stacked north to south as ``u_profile_xz0``,
``u_profile_tangent0``, ``u_profile_xz1`` and ``u_profile_tangent1``, R0, so
that port 0 (bottom and left edges) faces the west lanes and port 1 (top and
right edges) the east lanes. Each copy then lies within the height of the two
lanes it serves, ``u_profile_tangent0`` reaching 16 um below the north lanes.
The gaps between the memories have rows with taps, so that
every read-data pin gets a buffer within about 100 um. The fourth gap is a
channel of every layer above ``u_profile_xz0``, where the wires between the
north strip and the column strips turn, and where that memory's top-edge pins
(``dout1``, ``clk1``) open; with the memory flush with the band's top, the
global route was over capacity there (runs/top_09_north_routing.rst). The tile memories stand
side by side in the south strip, mirrored (MX) so that port 0 faces the writer
band to the north and port 1 faces the streamer band and the ``tile_`` pins on
the south edge. The 60 um gap between them carries their side pins. Every
macro has a 10 um halo.

Every north-south wire of the top passes the lane band in the two column
strips, since the lanes and the macros block met1 to met4 and met5 runs east to
west. The north strip therefore holds the top's control logic beside its pins:
the register file with the element table, frame control, the distributor, the
reset synchronizers and the profile loader. Global placement keeps these
modules' registers, and the gates whose loads or inputs all lie among them, in
a region over the whole north strip (``flow/top/north_region.tcl``). The
registers that ``tile_ready`` reaches in the same cycle (``seq_busy``,
``seq_done``, ``prof_ready`` and two of the distributor's slot flags) are left
out, because the pin is on the south edge. The column strips are left to the
lane links, the column stages, the load bus and the fetch paths.

A strip of width *w* has *w* / 0.46 met2 and *w* / 0.92 met4 tracks. The nets
that cross the north lanes may take at most half of the tracks of both strips,
so that the strips keep the rest for their own cells, which gives
*w* >= *N* / 3.26 for *N* crossing nets. ``make check-top`` counts them at the
middle of ``u_profile_xz0``. With the control logic in the north strip, 328
nets cross, which needs strips of at least 101 um. The strips also hold the
column stages, the load multiplexers and the buffers of the fetch paths, and
140 um strips did not route while the register file spilled into them, so they
are 180 um wide, close to the 182 um at which the die would pass its area goal
of 6.4 mm2 at 1.4:1.

.. list-table::
   :header-rows: 1

   * - layout
     - crossing nets
     - strip width (um)
     - met2 and met4 tracks
   * - register file free (run top 10)
     - 686
     - 200
     - 1,304
   * - north region (run top 11, global placement)
     - 328
     - 180
     - 1,174

Power grid
~~~~~~~~~~

The lanes have met1 rails and met4 straps of 1.6 um at a 51.5 um pitch, which
are their supply pins. The top has met1 rails, met4 straps of 1.6 um at
55.2 um over its own logic, and met5 straps of 3.2 um at 54.4 um across the
whole die, joined to the met4 pins of the lanes and the SRAMs. The grid is fed
at the strap ends on the die edge, where the chip's ring is. The 3% static drop
is shared as 2.0% for the top, to the lanes' and SRAMs' pins with 8 mW per
SRAM, and 1.0% inside a lane.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port has a register at the pin, so each budget below is the share of
one cycle that the lane may use between its pin register and the pin. The
budgets count from the mean clock arrival, as at the top.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the lane (ns)
     - derivation
   * - ``fetch_addr``, ``fetch_read``
     - 7.0 (output)
     - The address must reach the SRAM pin within the cycle. Outside the
       lane it crosses the 180 um strip and up to 400 um of column wire, and a
       west lane's address passes the load multiplexer: about 2.5 ns at the
       slow corner with the SRAM's setup, so 7.0 ns leaves margin for the top.
   * - ``fetch_xz``, ``fetch_tangent``
     - 7.0 (input)
     - The read data leaves the SRAM after the falling edge (5.0 ns), 0.5 ns
       later with the typical view derated by 10%, and needs about 1.2 ns to
       the lane pin through the gap buffer and the strip. The lane keeps
       3.0 ns less uncertainty for its input buffer and pin register.
   * - ``job_``, ``res_``, ``cfg_``, ``rst_n``
     - 6.0 (input and output)
     - Each link runs from the column register to the lane's pin register,
       about 300 um of wire. The lane keeps 4.0 ns.
   * - ``scan_``
     - 10.0 in ``shift``
     - As at the top.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the north edge. A trunk of three clkbuf_16
runs down the column over the profile macros: one in the north strip, one in
the gap between ``u_profile_xz0`` and ``u_profile_tangent0``, and the tap in
the gap between ``u_profile_tangent0`` and ``u_profile_xz1``, at the middle of
the lane band. The tap drives four branch buffers beside it, and each drives a
lane buffer 20 um from its lane's clock pin in the column strip. The lane pins
sit at the middle of the lanes' port edges, so the four branches have the same
length (380 um across and 543 um up or down) by symmetry.

The top's own registers hang below the trunk on two trees that the tree builder
makes: the core registers from a root buffer at the tap, and the AXI registers
from the clock gate, which is fed from the north trunk buffer next to the
register file. SRAM clock pins join the nearest leaf of the core tree, or get a
clkbuf_8 of their own beside the pin, driven from the net above that leaf,
where no leaf lies within 150 um.

The three groups (lanes, core registers with the SRAMs, AXI registers) are then
balanced at the slow corner. A lane's insertion is taken from the routed lane's
timing view as the mean of its shortest and longest tree paths. Each group's
mean arrival is raised to the latest one by clkbuf_2 pad buffers in front of
its root, and the lanes are padded on all four branches at once. The limits are
6.0 ns from ``clk`` to every flop and SRAM clock pin, 3.5 ns inside a lane, and
0.7 ns of skew. ``scripts/clock_insertion.sh`` measures them across both
levels.

The register trees are then trimmed (``flow/top/clock_trim.tcl``). A register
that the tree builder left on an upper tree net moves to the nearest leaf net.
In rounds, a delay cell (clkdlybuf4s25_1, clkdlybuf4s15_1, clkbuf_1 or
clkbuf_2, 0.28 to 0.66 ns at the slow corner, each figure updated from what the
round measured) goes in front of the highest buffer whose subtree lies below a
0.33 ns window under the latest arrival and still fits below it once delayed,
and the lanes take the same cell on all four branches. After global route, the
trim runs again on global-route parasitics (stage ``8_trim``): a tree net over
0.4 ns of slew is split, its sinks farther from the driver getting a clkbuf_16
of their own (half way, where they lie over 600 um away); the lane pins are
levelled by smaller branch and lane buffers or a delay cell; then the rounds run
again.

The flow builds the tree and repairs setup with the slow corner alone loaded,
and repairs hold in a session with the fast corner alone. With both corners in
one session, ``axi_clk`` takes the slow corner's latency through the gate at
the fast corner too, and hold repair then pads paths that meet hold at every
corner. After global route, hold is repaired again with global-route
parasitics, in one session at the fast corner and one at the slow corner,
since the routed clock wires move the register trees' leaves apart. The slow
session also repairs slew, load and setup on the final global routes, routes
again the nets whose guides run more than four times the distance between their
pins plus 1 mm, and adds diodes on the final guides.

Scan
~~~~

Four chains per lane and four at the top, each set balanced within 10%, are
stitched by location after placement. The scan ports are declared in the RTL
with outputs tied low. Chains 0 to 3 are the top's, chains 4k + 4 to 4k + 7 are
lane k's. No chain ends on a synchronizer's first stage.

Verification
------------

The reference model ``model/tfm_model.py`` follows this specification bit for
bit and writes the testbench's cases to ``tests/cases/``. The top-level
testbench ``tb/tfm_tb.sv`` compares every tile word with the model. The lane's
own testbench ``tb/tfm_lane_tb.sv`` runs the lane alone at CONTEXTS 12, 16 and
24 against the model.

The sign-off command ``signoff`` judges both levels from their routed
databases. The project's own checks cover what it does not measure:

.. list-table::
   :header-rows: 1

   * - check
     - script
     - limit
   * - flat timing of the top with its four lanes, both modes, slow and fast
     - ``scripts/flat_timing.sh``
     - no negative setup or hold slack, every net annotated
   * - clock insertion and skew across both levels
     - ``scripts/clock_insertion.sh``
     - 6.0 ns, 3.5 ns inside a lane, 0.7 ns of skew
   * - scan shift through every chain of both levels' netlists
     - ``scripts/scan_shift.sh``
     - each chain's measured length equals its traced length, sets within 10%
   * - four-state simulation of the RTL (Icarus)
     - ``scripts/xprop.sh``
     - no control output unknown after reset
   * - static IR drop of both levels added, and the lanes' utilization
     - ``scripts/ir_drop.sh``
     - 3% (2.0% top, 1.0% lane)

``make signoff`` builds both levels and runs all of them.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``4d349de``, after the four-state simulation found
``tile_last`` unknown from reset and its register was given a reset. From then
on an RTL change needs a reason from a report, a review or a failing test, and
its commit names it. The one change since is the element table's shared read
port (see `Memories`_), whose reason is the detailed route of the north strip.

Invalid delays as an ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The invalid flag in bit 15 of a delay came after the lane had been signed off,
so it is taken as an engineering change order (ECO) on the frozen design. The
frozen RTL, reference model, cases and testbenches stay as they are, and
``make`` still builds the frozen databases from them. The change is kept as
unified diffs in ``eco/``:

.. list-table::
   :header-rows: 1

   * - patch
     - what it changes
   * - ``eco/rtl.patch``
     - ``tfm_lane_contexts`` computes the flag from the final lo in S12, the FIFO
       stores it with the slot and offset, and ``res_delay[15]`` takes it from
       the head entry
   * - ``eco/model.patch``
     - the reference model sets bit 15, the case generator writes the cases of
       the table below, and the cases that hold invalid delays (``ends``,
       ``long``) change in bit 15 only
   * - ``eco/bench.patch``
     - both testbenches check bit 15 of every delay, count the invalid delays
       of each frame against the case file, and run the new cases

The lane's ports, their pin registers and its pipeline depth do not change. The
ECO adds the flag bit to each of the FIFO's four entries and a comparison of
the final lo, and the ``res_delay[15]`` register takes the flag instead of a
constant 0. The top
needs no change, because the column stage, the result buffers, the tile writer,
the tile memories and the streamer already carry all 16 bits of each delay to
``tile_data``. The routed lane is changed in place from its signed-off
database, with the outline, pins, power grid and the placement of every
unchanged cell kept. ``signoff/tfm_lane_eco.toml`` and ``signoff/tfm_eco.toml``
judge the patched design against the same locked limits as the frozen one, and
their ``[frozen]`` table compares the ECO's databases with the signed-off ones.

.. list-table::
   :header-rows: 1

   * - case
     - delays
     - what it holds
   * - ``miss0``
     - 1
     - one ray that misses the profile before sample 0, final bracket [0, 1)
   * - ``miss255``
     - 1
     - one ray that misses the profile beyond sample 255, final bracket [255, 256)
   * - ``misses``
     - 192
     - a grid on the pipe wall whose rays miss at both ends among valid delays
   * - ``sweep``
     - 2,048
     - two tiles on a flat profile, pixels from beyond one end to beyond the other
   * - ``near_ends``
     - 12
     - final brackets [1, 2) and [254, 255), and exact ties at samples 1 and 255
   * - ``wave100``, ``wave250``
     - 1, 1
     - one ray each under a profile z = 640 + A sin(2 pi x / 2048), with
       A = 100 a valid delay from [94, 95) that is 37 samples later than
       through the best sample, and with A = 250 an invalid one although the
       residual changes sign at samples 14 and 15

You build and test the patched design with these targets:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco-src``
     - copies the frozen sources to ``build/eco/src``, applies the patches, and
       fails when one does not apply cleanly; writes the patched designs'
       ``build/eco/tfm_lane.json`` and ``build/eco/tfm.json``
   * - ``make eco-cases``
     - checks the patched cases against the patched model
   * - ``make eco-lane-tb``
     - the lane's testbench on the patched copy at CONTEXTS 12, 16 and 24
   * - ``make eco-bench``
     - the top-level testbench on the patched copy
   * - ``make eco-signoff``
     - ``signoff`` with ``--only lock,design,bench,coverage,mutants`` on
       ``signoff/tfm_lane_eco.toml`` and ``signoff/tfm_eco.toml``
   * - ``make eco-test``
     - all four checks above
   * - ``make eco-lane``
     - the ECO on the routed lane, from ``build/tfm_lane/10_final.odb`` to
       ``build/tfm_lane_eco``: the changed cones, placed with every other cell
       locked, routed, filled and compared with the frozen lane, with its GDS,
       SPEF and views (see `ECO <eco.rst>`__)

The workload run of the patched top-level testbench also runs the ``misses``
frame and prints ``FIGURE invalid_delays N``, where N is the number of delays
with bit 15 set in the ``misses`` frame's tile stream alone (the workload frame
itself has none). The testbench fails when N differs from the count of invalid
delays in the ``misses`` case file that the model writes, and the ECO
configurations hold ``bench_invalid_delays`` to the same count. Its ``ends``
run adds ``miss0``, ``miss255``, ``near_ends``, ``sweep``, ``wave100`` and
``wave250`` to the frames it ran before.
