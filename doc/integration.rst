Integration notes
=================

kaifeng-tfm is delivered as one hard block, ``tfm``, with its four lane
instances and six SRAMs inside. This page tells you what the chip must give the
block and what it can expect from it. The ports and registers are specified in
`interface <interface.rst>`__, and the floorplan, clocks and power grid in `plan <plan.rst>`__.

Clocks
------

The block takes one clock, ``clk``, at 100 MHz, which is also the digitizers'
sampling clock. Route it to the middle of the block's north edge. The block's
own tree inserts at most 6.0 ns from the ``clk`` pin to every flop and SRAM
clock pin, with at most 0.7 ns of skew. The surface tracker and the beamformer
exchange data with the block system-synchronously, so their clock trees must
have the same depth.

The AXI4-Lite master runs at 50 MHz on a clock divided synchronously from
``clk``. Drive ``axi_phase`` high in the core cycle that ends with a rising
edge of the master's clock. The block gates its own ``axi_clk`` from ``clk``
with the registered phase, so no second clock pin is needed. A phase that stops
alternating sets ``STATUS.PHASE_ERROR``.

In scan shift, ``clk`` runs at 25 MHz with ``scan_en`` and ``scan_mode`` high.

Resets
------

``rst_n`` resets the core and ``axi_aresetn`` the AXI4-Lite slave. Each may be
asserted and released at any time, and each is synchronized inside the block
for both edges. Hold ``rst_n`` low for at least 4 core cycles and
``axi_aresetn`` for at least 4 AXI cycles. A core reset truncates a tile stream
in the middle of a tile, so the beamformer must be reset with the core.

Port timing
-----------

Every output leaves a register, and every input goes to a register, so the
budgets below are the delays outside the block, counted from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - input and output delay (ns)
   * - ``axi_``
     - north
     - ``axi_clk`` (``axi_phase`` on ``clk``)
     - 8.0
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
   * - ``scan_``
     - north
     - ``clk`` in shift
     - 10.0

Supplies
--------

The block has one supply, VPWR and VGND, on met5 straps that end at the die
edge, where the chip's ring feeds them. The SRAMs' vccd1 and vssd1 are tied to
VPWR and VGND inside the block.

Views
-----

``make views`` writes the hand-off views of both levels into ``build/``: GDS,
LEF abstract, Liberty for the slow, typical and fast corners, netlist, SPEF and
SDC. The SRAMs have a typical timing view only, so every figure that rests on
them is an estimate with a 10% derate.
