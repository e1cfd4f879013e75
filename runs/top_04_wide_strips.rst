Top with 200 um column strips
=============================

Every north-south wire of the top passes the lane band in the two column
strips. With 140 um strips about 690 nets crossed the middle of the north
lanes, the top routed globally only with margins of 0.2 on met1 and 0.05 or
less above, and detailed routing did not converge there (run top 5). A region
that held the register file in the north strip emptied the strips but made the
wires 54% longer (run top 6). The strips are now 200 um wide, which puts about
435 met2 and 217 met4 tracks in each, and the rest of the flow is that of run
top 5: timing-driven global placement with the soft blockages over the macro
channels, the designed clock tree, and hold repair at the fast corner.

The die grows from 2,053.44 to 2,173.50 um in width, so its aspect falls from
1.39:1 to 1.32:1. The floorplan check accepts 1.3 to 1.5 for the
specification's "about 1.4:1".

Placement and clock tree
------------------------

Placed timing at the slow corner with ideal clocks has no negative slack.
The tree's designed part and the balance by pad buffers::

    cts: mean arrivals lanes 4.172, core 4.164, AXI 4.237 ns, target 4.178 ns
    cts: 5 pad buffers

After the tree, setup is +1.299 ns with placement parasitics, and hold
repair at the fast corner found 11 endpoints and added 9 buffers (+0.053 ns).

Global route
------------

With margins of 0.35, 0.2, 0.1 and 0.05 on met1 to met4, a separate
five-iteration route with ``-allow_congestion`` left an overflow of 817, where
run top 5 had 20,305 with the same iterations and 0.5, 0.35 and 0.1. The full
route converged with none::

    met1            443825         93724           21.12%             0 /  0 /  0
    met2            504254        139170           27.60%             0 /  0 /  0
    met3            402866         72354           17.96%             0 /  0 /  0
    met4            276844         51767           18.70%             0 /  0 /  0
    met5             74333          6578            8.85%             0 /  0 /  0
    Total          1702122        363593           21.36%             0 /  0 /  0

The first pass of the stage stopped in antenna repair::

    [INFO GRT-0012] Found 1173 antenna violations.
    [INFO GRT-0302] Inserted 925 jumpers for 829 nets.
    [INFO GRT-0012] Found 722 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clock_trunk_north

The trunk now runs further down the wider column, and its net broke the
antenna rule for the first time. The designed clock nets are dont_touch so that
repair leaves them alone, and that also refused the diode. They are now
released for antenna repair alone and set dont_touch again after it.

The second pass stopped at the last route of the stage. Repair after the
diodes resized 1,362 cells and added 542 buffers for 1,661 slew and 48 load
misses at 25% margins, and the incremental route that followed, which runs no
extra iterations, ended with an overflow (``GRT-0116``). The stage now routes
every net again after repair, with 50 extra iterations, and that converged
after 39::

    met1            443732        104233           23.49%             0 /  0 /  0
    met2            504254        141195           28.00%             0 /  0 /  0
    met3            402866         68114           16.91%             0 /  0 /  0
    met4            276844         53212           19.22%             0 /  0 /  0
    met5             74333          6079            8.18%             0 /  0 /  0
    Total          1702029        372833           21.91%             0 /  0 /  0

    8_global_route: worst setup slack -0.018 ns, TNS -0.018 ns

The one endpoint left is ``profile_valid_reg`` from the ``prof_valid`` port,
on the global-route estimate.

Detailed route
--------------

Detailed routing at 12 threads converged in 38 minutes::

    iteration    0       1       2       3      4    5 to 12     13
    violations   24,754  14,202  13,090  3,588  687  280 to 29   0

Its first antenna round then stopped on the same guard as global route did::

    [INFO ANT-0002] Found 484 net violations.
    detail route: antenna repair, round 1
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clock_branch_u_lane0

and the stage's database was not written. The global-route stage now ends by
releasing the designed clock nets, so that the antenna rounds of detailed
routing can put diodes on them. The stage was not run again for this: the same
release was applied to its saved database by a separate OpenROAD session, and
detailed routing was restarted from it, at 14 threads.

Flat timing and clock insertion on the global-routed top
--------------------------------------------------------

As for run top 5, the top's netlist and a SPEF of its global-route estimate
were written from ``8_global_route.odb`` and timed with the signed-off lane's
netlist and extracted SPEFs (``scripts/flat_timing.sh`` and
``scripts/clock_insertion.sh`` with ``FLAT_TOP_NETLIST`` and
``FLAT_TOP_SPEF``). The top's share is an estimate::

    session      setup ns     TNS ns   ends   hold ns     TNS ns   ends  lane set  lane hld    slew   cap
    func_slow      -0.071     -0.071      1    -0.108     -0.199      7     1.014     0.553  110606     3
    func_fast       1.259      0.000      0    -0.232     -1.488      8     2.987     0.051      79     0
    shift_slow      0.043      0.000      0    -0.108     -0.199      7    16.014     0.553  110606     3
    shift_fast      6.168      0.000      0    -0.232     -1.488      8    17.987     0.051      79     0

    group      pins   min ns  mean ns   max ns  skew ns      (slow corner)
    top        1567    3.712    4.205    4.611    0.899
    axi        2243    4.023    4.377    4.982    0.960
    sram         12    4.025    4.301    4.598    0.574
    u_lane0    4935    4.422    4.597    4.724    0.301
    u_lane1    4935    4.186    4.360    4.487    0.301
    flat:  insertion 4.982 ns, limit 6.0 ns: ok
    flat:  lane insertion 2.042 ns, limit 3.5 ns: ok
    flat:  skew 1.270 ns, limit 0.7 ns: MISS

The hold misses are the same kind as in run top 5: scan-data paths between
element table flops (``element_q[20][26]`` to ``element_q[20][24]``, -0.232 ns
at the fast corner), whose launch and capture clocks sit at opposite ends of
the AXI tree. Hold was repaired after the tree on placement estimates
(+0.053 ns), and the routed wires moved the leaves apart. The skew across
levels, 1.270 ns at the slow corner, is again the spread inside the tree
builder's two register trees (0.90 and 0.96 ns); lane 0's pin is also 0.23 ns
later than the other three. At the fast corner the skew is 0.485 ns.

The IR-drop sum on the same top (``scripts/ir_drop.sh`` with the signed-off
lane and ``8_global_route.odb``, activity 0.2 assumed, 58.49 mW a lane)::

    ok   VPWR top + lane drop 10.63 mV (0.591%), limit 54.00 mV (3.000%)
    ok   VGND top + lane drop 10.58 mV (0.588%), limit 54.00 mV (3.000%)

Restarted detailed route
------------------------

The restarted route gave the same counts at 14 threads as at 12, and reached
no violations again after 14 iterations. Its antenna rounds are slow, since
each one adds diodes and routes the changed areas from a fresh first
iteration::

    main route     24,754  14,202  13,090  3,588  687 ... 29  29  0
    check          484 nets over the antenna ratio (509 pins)
    round 1        22,618  9,795  9,086  3,887 ... 352  60  17  13  13  0
    check          63 nets over the antenna ratio (68 pins)
    round 2        5,833  2,300  2,101  712  332  169  149  137  137 ...

The second round was still running when the session's time ran out, so the
top has no routed database yet. Global routing's own antenna repair had left
56 nets over the ratio with a margin of 30%; detailed routing then found 484,
so the guides' layer assignment differs widely from the routed one. A larger
margin there, or diodes placed from a detailed route's check before the
rounds, would save most of the rounds' time.

Routed top and its first sign-off run
-------------------------------------

The top's detailed route now runs from ``flow/top/detail_route.tcl``, which writes the
database after the main route and after each antenna round. From the saved global-route
database at 14 threads: main route to 0 violations in 38 minutes, then antenna rounds on
484, 63 and 29 nets, each routed back to 0 violations; 21 nets still break the antenna
rule after the third round. The stage took 11,344 s. ``make final-top`` then wrote the
database, SPEFs, netlist and GDS (picture: ``runs/tfm_routed.png``). The final stage's own
report: setup -0.335 ns (TNS -0.569 ns) and hold -0.396 ns at the slow corner.

``signoff run signoff/tfm.toml`` on that GDS gave SIGNOFF FAIL: 23 checks passed (drc, lvs,
routing, ir, gatesim, equiv, bench, coverage, mutants among them), 8 failed::

    structure   2 constant outputs not listed (axi_bresp[0], axi_rresp[0])
    crossings   16 scan_in ports into the lanes' scan inputs with no entry
    antenna     21 nets, worst ratio 1513.71 (at most 400)
    slack       setup -0.750 ns (axi_araddr[3] to axi_rdata[10]_reg/D, 11 endpoints);
                hold -0.399 ns (element_q scan-data paths, 8 endpoints), func at ss_100C_1v60
    clocks      axi_clk port skew 0.771 ns (at most 0.6); one clock pin slew 420.7 ps at tt
    electrical  1,022 pins over the slew limit (worst 2.566 ns), 2 over load
    macros      tfm_lane LEF differs from the one the layout was made with (obstructions)
    record      no row for tfm in runs/signoff.csv (the run was not made with --record)

Flat timing, insertion, scan shift and the IR-drop sum were not run on the routed top.
