Lane, first placement
=====================

The first RTL of the lane was synthesized with the flow's delay mapping and
placed on a core of 829.84 x 870.40 um at 50% utilization, with scan flops in.
Placed timing at the slow corner missed by 3.4 ns.

::

    cells 49229
    cells_without_buffers 40356
    flops 4606
    tns max -1101.203
    wns max -3.425
    Startpoint: s1sq[2]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_probe.left_low[47]_reg

Every failing path ran through one of the wide products. Each product's
stage held a whole multiplier tree and its carry-propagate adder, while the
stages after the products (the sums, the compare) used less than half of the
cycle. Splitting the products by operand halves helped little, because the
final adder and the buffer chains dominated, not the multiplier's width.

The fix kept the loop at 13 stages and moved each final adder into the stage
after its product. Every product now leaves radix-4 Booth rows compressed to
two or three carry-save rows, and the next stage adds them together with its
own light work. The finish unit's root went to one or two bits a stage.

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - cells (CONTEXTS 16 before, 13 after)
     - 49,229
     - 44,528
   * - placed WNS, slow corner (ns)
     - -3.425
     - +0.015
   * - placed TNS (ns)
     - -1,101.2
     - 0

The "after" figures come from the same flow on a core of 758.08 x 870.40 um.
Hold, routing and the clock tree were not run.
