Invalid-delay ECO
=================

A bisection that ends at either end of the profile means that the ray found
no sign change inside it, so the lane now marks that delay invalid in bit 15
of ``res_delay``, which carries it unchanged to ``tile_data``. The bit was
reserved and tied low in the frozen design. The change came after the lane
had been signed off, so it is taken as an engineering change order (ECO) on
the routed lane: the lane's outline, pins, port budgets, supply grid and the
place of every unchanged cell stay as they are. The
`plan <plan.rst>`__ (Bisection, Delay, Invalid delays as an ECO) and the
`interface <interface.rst>`__ (tile stream) give the definition, and the
`design review <design_review.rst>`__ (Late change) the faults that its
reading found.

The patch
---------

The frozen RTL, model, cases, benches and scripts stay as they are, so that
``make`` still builds the frozen databases. The change lives in ``eco/`` as
three unified diffs, which ``make eco-src`` applies to a copy of the sources
in ``build/eco/src`` and which must apply without offset or fuzz:

.. list-table::
   :header-rows: 1

   * - patch
     - what it changes
   * - ``eco/rtl.patch``
     - ``tfm_lane_contexts`` compares the final lo with 0 and 255 in S12; the
       result FIFO reserves the flag with the entry's slot and offset; the
       ``res_delay[15]`` register takes it from the head entry
   * - ``eco/model.patch``
     - the reference model sets bit 15, and the case generator writes the new
       cases (``miss0``, ``miss255``, ``misses``, ``sweep``, ``near_ends``,
       ``wave100``, ``wave250``); ``ends`` and ``long`` change in bit 15 only
   * - ``eco/bench.patch``
     - both testbenches compare all 16 bits of every delay and count each
       frame's invalid delays; the top's workload run prints
       ``FIGURE invalid_delays N`` for the ``misses`` frame

The top's RTL is unchanged, because the column stage, the result buffers, the
tile writer, the tile memories and the streamer already carry all 16 bits.

The ECO on the routed lane
--------------------------

``make eco-lane`` runs the stage on ``build/tfm_lane/10_final.odb`` and writes
``build/tfm_lane_eco``:

1. Synthesize the patched lane with the frozen synthesis script.
2. Prove every register and output of the new netlist against the frozen
   lane's netlist by name (``flow/lane/eco_compare.tcl``). What is not proved
   equal is new or changed: here the five new registers and the output
   ``res_delay[15]``.
3. Write the fan-in cones of those registers and outputs, down to registers
   and ports, as a patch (``scripts/eco_cones.py``): 61 gates.
4. Apply the patch to the routed database, sweep dead gates, put each new flop
   on the scan chain of its nearest chained flop, place only the new cells
   with every other cell locked, repair slew and load of the new cells alone,
   route the changed nets, run the antenna rounds and fill
   (``flow/lane/eco.tcl``).
5. Write the final database, netlist, SPEF at each corner, GDS and the lane's
   views with the frozen lane's own scripts.
6. Compare the ECO database with the frozen one (``scripts/eco_diff.tcl``).
   The comparison stops the stage if the outline, a pin shape, a shape of the
   supply grid or the place of an unchanged cell differs, and the views are
   written only after it passes.

``signoff/tfm_lane_eco.toml`` judges the result against the lane's locked
limits, with the patched bench, its goals (``bench_frame_cycles`` and
``bench_invalid_delays``) and a ``[frozen]`` table that starts from the
frozen lane's database.

Results
-------

The figures are from ``runs/lane_eco_diff.rst`` (run lane ECO 1).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen lane
     - ECO lane
   * - cells added, removed, moved
     - none
     - 69 (5 scan flops, 61 cone gates, 1 port buffer, 2 diodes), 1 (the tie
       cell), 0
   * - signal nets routed again, new
     - none
     - 97, 66
   * - signal wire length
     - 1,269,633.6 um
     - 1,273,775.3 um
   * - scan chains
     - 1,233 to 1,234 flops
     - 1,233 to 1,239 flops
   * - shortest clock path in the slow view
     - 1.675 ns
     - 1.681 ns

What was checked and what was not
---------------------------------

The patched design passes ``signoff``'s bench, coverage and mutant checks at
both levels (``make eco-signoff``), the patched lane testbench at three sizes
and the case checks. Sign-off of the ECO lane is in ``runs/signoff.csv`` and
in ``runs/lane_eco_diff.rst``.

The top with four ECO lanes is built by ``make eco-top-lanes``: the late
change leaves the top's RTL and routed database unchanged, so the stage
copies the routed top, streams its GDS with the ECO lane's and compares it
with the routed top (``scripts/eco_diff.tcl``: 0 cells and 0 nets changed in
runs top 47 and 48). ``signoff run signoff/tfm_eco.toml --record`` on the
release build (run top 48) passes every class but frozen, whose check stops
because its start database is the final layout itself. That item is open in
``signoff/pending`` with a ``tool:`` reason, so the ECO top is not signed
off, and ``signoff run --release`` fails on it. On the same build,
scripts/signoff.sh ran flat timing, clock insertion, scan shift and the
IR-drop sum with the four ECO lanes, and all four pass: flat timing in
both modes at both corners (slow: setup +0.009 ns, hold +0.100 ns; fast:
hold +0.050 ns; no slew, load or fanout violation), insertion 5.305 ns (lane
2.045 ns) and skew 0.497 ns at the slow corner, scan shift through every
chain, and an IR drop of 0.525% on VPWR and 0.507% on VGND. The ECO lane
passes sign-off with ``--release`` as well.

The lane ECO stage's path that takes a removed register off its chain has never run, since
this patch removes none, and no new register needed timing repair. Sign-off's
equivalence check compares the netlists in the functional mode only.
