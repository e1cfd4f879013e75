Run top 48: the release build
=============================

Run top 48 (with lane 12) is one ``make signoff`` run of commit ``af6f763``
in a fresh clone with an empty build folder, at the flow's thread counts (4
and 8 for the lane, 6 and 14 for the top). It built the kit views, the lane,
the top with its routed-database repair, the final views and GDS of both
levels, the ECO lane and the top with the ECO lanes, and then ran
scripts/signoff.sh: ``signoff run --record`` on the four configurations and
the project's own checks. ``make handoff`` followed in the same clone, and
``signoff run --release`` on each configuration, each with its own
``--out``. In this clone ``lock`` had the locked limits to compare and
passed in every run. The flow is run top 47's: the commits between them
change the hand-off rules (``ddd360b``, with which run top 47's hand-off
ran), records, documents and signoff/pending.

``make signoff`` took 4 h 03 min. The lane's final
views were written after 29 min and the top's after 1 h 42 min (detailed
route 26 min, repair on the routed database 27 min); the ECO lane and the
ECO top took 25 min, and scripts/signoff.sh 1 h 56 min, of which the two
IR-drop sums took about half an hour each. The ``--release`` runs ran beside
it at 4 threads each, from the time each level's files were written.

Sign-off
--------

``--record`` runs (scripts/signoff.sh) and ``--release`` runs::

    SIGNOFF PASS tfm_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tfm: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tfm_lane_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF OPEN tfm_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record

    SIGNOFF PASS tfm_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tfm: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tfm_lane_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF FAIL tfm_eco (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults

The release runs compare the figures with runs/signoff.csv (``record``:
16 and 17 items passed at the top, 15 and 16 at the lane). The ``--record``
runs wrote the same figures as run top 47, so runs/signoff.csv is unchanged.
Under ``--release`` an open item fails, so ``tfm_eco`` fails on the frozen
check's ``tool:`` row: the check stops with "frozen.start is the final layout
itself", since the late change leaves the top's routed database unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfm_lane``
     - ``tfm``
     - ``tfm_lane_eco``
     - ``tfm_eco``
   * - setup slack, ns
     - +0.014
     - +0.151
     - +0.009
     - +0.151
   * - hold slack, ns
     - +0.060
     - +0.048
     - +0.060
     - +0.048
   * - power at workload activity, mW
     - 54.91
     - 344.51
     - 54.99
     - 344.03
   * - wire length, um
     - 1,269,634
     - 2,807,146
     - 1,273,775
     - 2,807,146

The project's own checks
------------------------

scripts/signoff.sh ran with the summary of ``af6f763``, which counts a
SIGNOFF OPEN verdict as passed (``7fd672a`` counts it as open)::

    signoff: 15 passed (tfm_lane tfm tfm_lane_eco tfm_eco flat_timing clock_insertion scan_shift
    four_state ir_drop floorplan_lane floorplan_top eco_flat_timing eco_clock_insertion eco_scan_shift
    eco_ir_drop), 1 failed (route_detours)

- flat timing PASS in both modes at both corners (slow: setup +0.014 ns,
  hold +0.093 ns, lane setup +0.323 ns; fast: hold +0.050 ns; no slew, load
  or fanout violation, no net without parasitics);
- clock insertion and skew PASS (slow: 5.305 ns, lane 2.039 ns, skew
  0.505 ns; fast: 2.000 ns, 0.778 ns, 0.192 ns);
- scan shift PASS through all 20 chains of the routed netlists;
- four-state simulation PASS;
- IR-drop sum PASS at workload activity (VPWR 0.525%, VGND 0.507% against
  3%; VGND top 8.78 mV, lane 0.34 mV);
- floorplan checks PASS (lane: all targets met, chains 1,233 to 1,234
  flops; top: 48 of 48, channels 29.92 um);
- route detours FAIL on the same 7 nets as run top 47 (worst ``net27188``,
  442.6 um of tree and 986.8 um of wire, 2.23 times), now listed in
  signoff/pending;
- on the ECO build: flat timing PASS (slow: setup +0.009 ns, hold
  +0.100 ns; fast: hold +0.050 ns), insertion and skew PASS (5.305 ns, lane
  2.045 ns, skew 0.497 ns slow; 2.000 ns, 0.781 ns, 0.192 ns fast), scan
  shift PASS, IR-drop sum PASS (VPWR 0.525%, VGND 0.507%).

Repeatability
-------------

Of the 65 databases, netlists, views and constraint files under the build
folder's level folders, 63 equal run top 47's byte for byte, among them
every stage of the top from global placement to the final database, the
lane's final database and views, and the final databases of the ECO lane and
the ECO top. The top's ``7_tree.odb`` and the lane's ``8_global_route.odb``
differ, and the stages after them are equal again (not looked into). The
SPEF files differ in their date line only; the GDS files differ in 3,920
bytes for the top and were not compared further. The routed picture of run
top 47 (runs/tfm_routed_top47.png) is pixel for pixel the same as this
run's.

Hand-off
--------

``make handoff`` ran flat timing and clock insertion again for both tops
(the hand-off's own reports; all PASS) and wrote 206 files of both levels,
frozen and ECO, to ``build/handoff``, listed with their sizes, SHA-256 sums
and commands in ``MANIFEST.txt`` (first line: "kaifeng-tfm hand-off,
written by scripts/handoff.sh from commit af6f763")::

    handoff: 206 files in build/handoff, listed in build/handoff/MANIFEST.txt
    handoff: PASS

Not run or not checked
----------------------

- No SIGNOFF PASS for ``tfm_eco``, so the design is not signed off; the
  frozen item stays open as a ``tool:`` row with ``scripts/eco_diff.tcl``
  standing in (0 cells and 0 nets changed).
- The route detours stay open; no repair was tried.
- The GDS files were not compared with run top 47's beyond their bytes.
