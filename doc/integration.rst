Integration notes
=================

kaifeng-tfm is delivered as one hard block, ``tfm``, with its four instances of
the hardened lane ``tfm_lane`` and its six SRAMs inside. This page tells you
what the chip must give the block, what the block's views contain and how to
make them. The ports and registers are specified in
`interface <interface.rst>`__, and the floorplan, clocks and power grid are
derived in `plan <plan.rst>`__. Measured figures name the run in
`runs <../runs/runs.rst>`__ that gave them.

Outline
-------

The top is 2,133.48 x 2,997.44 um (1.4050:1, 6.395 mm2), with core margins
of 4.6 um on the east and west sides and 5.44 um at the north and south. The
outline is final. The release build (run top 48) routed the top on it and
passed the top's sign-off.

The lane is 642.16 x 1,055.36 um (384 rows of 2.72 um), and its outline is
frozen. The west lanes (``u_lane0``, ``u_lane2``) are placed R0 and the east
lanes (``u_lane1``, ``u_lane3``) MY, so that every lane's pin edge faces the
central column. The top routes signals on met1 to met5, and its met5 straps
cover the whole die, so no chip wiring can cross the block.

Pins
----

Every signal pin of the top is on met2, on the north or the south edge. The
clock pin is placed at the middle of the north edge (0.28 x 2.0 um), and the
placer spreads the other pins along their edge. The counts below are bits,
taken from the RTL ports and the side rules of ``flow/top/pins.tcl``.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins
     - layer
   * - ``clk``
     - north, middle
     - 1
     - met2
   * - ``rst_n``
     - north
     - 1
     - met2
   * - ``axi_`` (with ``axi_aresetn`` and ``axi_phase``)
     - north
     - 108
     - met2
   * - ``seq_``
     - north
     - 4
     - met2
   * - ``prof_``
     - north
     - 67
     - met2
   * - ``scan_``
     - north
     - 42
     - met2
   * - ``tile_``
     - south
     - 35
     - met2
   * - ``VPWR``, ``VGND``
     - all four
     - strap ends
     - met5 (east, west), met4 (north, south)

That is 223 signal pins on the north edge and 35 on the south edge. Inside the
block, all 255 signal pins of a lane lie on met3 on its column-facing edge (the
east edge in the LEF), between 130.9 and 843.5 um from its south edge. Its
supply pins are met4 straps over its whole height.

.. list-table::
   :header-rows: 1

   * - lane interface
     - pins
     - layer
   * - ``job_``
     - 77
     - met3
   * - ``res_``
     - 29
     - met3
   * - ``fetch_``
     - 73
     - met3
   * - ``cfg_``
     - 64
     - met3
   * - ``scan_``
     - 10
     - met3
   * - ``clk``, ``rst_n``
     - 2
     - met3
   * - ``VPWR``, ``VGND``
     - 12 and 13 straps, 1.6 um wide at a 51.52 um pitch
     - met4

Clocks
------

The block takes one clock, ``clk``, at 100 MHz, which is also the digitizers'
sampling clock. Route it to the ``clk`` pin at the middle of the north edge.
The AXI4-Lite master runs at 50 MHz on a clock divided synchronously from
``clk``. Drive ``axi_phase`` high in the core cycle that ends with a rising
edge of the master's clock. The block gates its own ``axi_clk`` from ``clk``
with the registered phase, so no second clock pin is needed. A phase that
stops alternating sets ``STATUS.PHASE_ERROR``. In scan shift, ``clk`` runs at
25 MHz with ``scan_en`` and ``scan_mode`` high.

The block's own tree carries ``clk`` from the pin to every flop and SRAM clock
pin. The specification's limits are 6.0 ns of insertion from the ``clk`` pin
to every flop and SRAM clock pin, 3.5 ns from a lane's clock pin to its flops,
and 0.7 ns of skew across both levels. ``scripts/clock_insertion.sh``
measures them on the routed netlists and SPEFs of both levels at the slow
corner.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - limit
     - run top 48
   * - insertion from ``clk``
     - 6.0 ns
     - 5.305 ns
   * - insertion inside a lane
     - 3.5 ns
     - 2.039 ns
   * - skew across both levels
     - 0.7 ns
     - 0.505 ns

The port budgets below count from the mean clock arrival at the block's
registers. The surface tracker and the beamformer exchange data with the block
system-synchronously, so their clock trees must have the same insertion as the
block's.

Resets
------

``rst_n`` resets the core and ``axi_aresetn`` the AXI4-Lite slave. Each may be
asserted and released at any time, and each is synchronized inside the block
for both edges on its own clock. Hold ``rst_n`` low for at least 4 core cycles
and ``axi_aresetn`` for at least 4 AXI cycles. A core reset truncates a tile
stream in the middle of a tile, so the beamformer must be reset with the core.

The constraints launch each reset from its clock with no input delay and hold
it to a 10 ns maximum delay from the port, with no hold check. In ``shift``
they hold both reset ports at 1, so no reset path is timed there. While the
chains shift, every register takes its scan input and the resets reach no
captured pin, so a tester may hold them at either level during shift. In
``scan_mode`` the synchronizers are bypassed and the resets reach the
registers' synchronous reset logic directly, a path that neither mode times,
so change a reset in ``scan_mode`` only while ``scan_en`` is 1 or ``clk`` is
stopped.

Port timing
-----------

Every output leaves a register and every input goes to a register. The
budgets below are the delays outside the block, counted from the mean clock
arrival at the block's registers (the constraints give each delay a
``-reference_pin``). Minimum delays are 0.2 ns on inputs and 0.0 ns on
outputs.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - input and output delay (ns)
   * - ``axi_``
     - north
     - ``axi_clk``
     - 8.0
   * - ``axi_phase``
     - north
     - ``clk``
     - 8.0 (input)
   * - ``seq_``
     - north
     - ``clk``
     - 3.5
   * - ``prof_``
     - north
     - ``clk``
     - 4.5
   * - ``tile_``
     - south
     - ``clk``
     - 5.0
   * - ``scan_in``, ``scan_out``
     - north
     - ``clk`` at 40 ns in ``shift``
     - 10.0
   * - ``rst_n``, ``axi_aresetn``
     - north
     - ``clk``, ``axi_clk``
     - 0.0, at most 10 ns to the registers

In ``func`` the scan ports keep their hold checks alone, since scan data moves
only while ``scan_en`` is 1. ``scan_en`` and ``scan_mode`` are constant in
both modes (0 in ``func``, 1 in ``shift``). The constraints assume a
``buf_4`` driving every input, a ``clkbuf_8`` driving ``clk`` and 20 fF on
every output. They limit every transition to 0.5 ns and add 0.3 ns of setup
and 0.05 ns of hold uncertainty and a 5% derate (10% on the SRAMs).

Each input port drives one port buffer, a ``buf_4``, except ``axi_phase``:
the register that samples it sits on a leaf of the core tree that arrives
about 0.69 ns after the mean at the slow corner, so its port buffer is the
delay cell ``clkdlybuf4s25_1``, which the routed top's repair chose to meet
the 0.2 ns minimum input delay (``flow/eco.tcl``, runs/top_15_extracted_repair.rst).

Scan
----

Each lane has four chains and the top has four, each set balanced within 10%.
The top's chains are ``scan_in[3:0]`` and ``scan_out[3:0]``, and lane k's are
bits 4k + 4 to 4k + 7 of the same ports. A lockup latch holds a top chain
where it passes between ``axi_clk`` and ``clk`` flops.

.. list-table::
   :header-rows: 1

   * - chains
     - flops in each
     - source
   * - lane, chains 0 to 3
     - 1,233, 1,234, 1,234, 1,234 (4,935 in all)
     - ``build/tfm_lane/scan_chains.txt`` of the frozen lane
   * - top, chains 0 to 3
     - 954 to 955
     - ``scripts/scan_shift.sh`` on the routed top, run top 47

Every chain of both levels shifted its traced length in
``scripts/scan_shift.sh`` on the routed netlists of the release build (run
top 48), frozen and with the ECO lanes.

Power
-----

The block has one supply, ``VPWR`` and ``VGND`` at 1.8 V. The SRAMs'
``vccd1`` and ``vssd1`` are tied to them inside the block. The top's grid has
met1 rails, met4 straps of 1.6 um at 55.2 um over its own logic and met5
straps of 3.2 um at 54.4 um across the whole die, joined to the met4 pins of
the lanes and the SRAMs. Its supply pins are the strap ends on the die edge,
each 3.2 um long: the met5 ends on the east and west edges and the met4 ends on
the north and south edges. The chip's ring must reach them on every edge,
because the grid is fed only there. ``flow/top/pdn.tcl`` prints the number of
ends of each net (``pdn: VPWR fed at N strap ends``).

The specification allows a static drop of 3% on each rail (54 mV), shared as
2.0% for the top to the lanes' and SRAMs' pins and 1.0% inside a lane.
``scripts/ir_drop.sh`` adds both levels.

.. list-table::
   :header-rows: 1

   * - drop
     - limit
     - measured
     - run
   * - top plus lane, ``VPWR``
     - 3%
     - 0.525% at workload activity
     - top 48
   * - top plus lane, ``VGND``
     - 3%
     - 0.507% at workload activity
     - top 48
   * - inside a lane
     - 1.0%
     - passes, 54.91 mW at the workload
     - lane 12 (with top 48), sign-off

Views and corners
-----------------

Every view that depends on a corner is given at the three corners below.
Setup, slew and load are judged at the slow corner, and hold at the fast and
the slow corner.

.. list-table::
   :header-rows: 1

   * - corner
     - cell Liberty
     - extraction rules
   * - slow
     - ``ss_100C_1v60``
     - maximum RC
   * - typical
     - ``tt_025C_1v80``
     - nominal RC
   * - fast
     - ``ff_n40C_1v95``
     - minimum RC

The SRAMs have a typical timing view only. Every corner reads it with a 10%
derate, so every figure that rests on an SRAM is an estimate. The lane's
Liberty views are written from the routed lane with its extracted SPEF, one
corner per session. The hand-off has no LEF abstract or Liberty view of
``tfm`` itself, since the flow does not write them.

Hand-off folder
---------------

``make handoff`` gathers the views of both levels, from the frozen build and
from the ECO build, into ``build/handoff``. The rules are in
``flow/handoff.mk``, which the Makefile reads with ``include flow/handoff.mk``.
Make builds whatever is missing first, so on a clean checkout it runs both
levels' flows. Run ``make -n handoff`` first to see what it would build. The dry run
still writes the stage stamps, and it stops at the first stamp whose input is
not built yet, so on a level that has not been built add ``STAMP=true`` to
list every step. A file that cannot be made stops the target before anything
is gathered.
``scripts/handoff.sh`` removes ``build/handoff`` and gathers into a folder of
its own, which it moves into place only when every file has been checked and
copied, so the folder always matches its manifest.

.. list-table::
   :header-rows: 1

   * - target
     - gathers
   * - ``make handoff``
     - ``frozen/tfm_lane``, ``frozen/tfm``, ``eco/tfm_lane``, ``eco/tfm``
   * - ``make handoff-frozen``
     - ``frozen/tfm_lane``, ``frozen/tfm``
   * - ``make handoff-lane``
     - ``frozen/tfm_lane``

The frozen views come from ``build/tfm_lane`` and ``build/tfm``, the ECO's
from ``build/tfm_lane_eco`` and ``build/tfm_eco``, which hold the same file
names. The ECO's database, views and difference report (``10_final.odb``,
``10_final.gds``, ``10_final_*.spef``, ``views/`` of the lane,
``reports/eco_diff.rst``) are made by the ECO's own rules. Without them,
``make handoff`` stops at the first ECO file with ``No rule to make target``.
``LANE_ECO_SDC`` and ``TOP_ECO_SDC`` name the ECO's constraints when they
differ from ``constraints/*.sdc``, and ``HANDOFF_ECO_SCRIPT`` names the ECO's
script in the manifest beside its make targets.

Each part's folder holds the files below, named after the level.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``LEVEL.gds``
     - layout, the top's with the lanes' and the SRAMs'
     - ``flow/gds.sh``
   * - ``tfm_lane.lef``
     - the lane's abstract, every occupied layer obstructed over its outline
     - ``flow/lane/abstract.tcl``
   * - ``tfm_lane_CORNER.lib``
     - the lane's timing view at each corner
     - ``flow/lane/abstract.tcl``
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - netlist without fill, without and with power pins
     - ``flow/netlists.tcl``
   * - ``LEVEL_fill.v``, ``LEVEL_fill_pg.v``
     - netlist with every cell, without and with power pins
     - ``flow/netlists.tcl``
   * - ``LEVEL_CORNER.spef``
     - parasitics at each corner
     - ``flow/final.tcl``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
     - ``flow/mode_sdc.tcl``
   * - ``flat_timing/`` (top only)
     - flat timing and clock insertion reports of both levels
     - ``scripts/flat_timing.sh``, ``scripts/clock_insertion.sh``
   * - ``LEVEL.odb``, ``eco_diff.rst`` (ECO only)
     - the ECO's database and its difference report
     - the ECO's rules

A netlist without fill leaves out every fill cell (``fill_1`` to ``fill_8``),
tap cell (``tapvpwrvgnd_1``) and decap cell (``decap_3``, which closes each
row). These cells have supply pins only. Antenna diodes (``diode_2``) stay,
since they load their nets and the SPEF names their pins. In the frozen lane
this leaves 46,764 of 114,000 cells.

The constraints of each mode are read by ``flow/mode_sdc.tcl`` from
``constraints/tfm.sdc`` or ``constraints/tfm_lane.sdc`` with ``mode`` set, on
the routed level with its SPEFs at all three corners and its clocks
propagated, and written out with ``write_sdc``. Their reference pins name
registers of that build's netlist, so read each SDC with the netlist of the
same level and build.

The flat timing and clock insertion reports are handed off whether they pass
or fail. ``MANIFEST.txt`` records each script's verdict, and a run that leaves
a figure out stops the target. The manifest lists every file with its level,
build, variant, size in bytes, sha256 and the make target and script that made
it, together with the commit it was gathered from.

Frozen and ECO builds
---------------------

The ECO build carries the late change in which bit 15 of a delay marks an
invalid delay, in ``res_delay`` and in each delay of ``tile_data``. The frozen
build does not carry it.
