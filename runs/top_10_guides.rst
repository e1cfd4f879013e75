Runs top 25 to 29: the north strip's capacities and the detailed router
======================================================================

Run top 25 is the flow of ``69b6618`` on run top 23's tree (6 threads; its
floorplan, placement and tree stages ran again on changed comments and gave
the same databases, so make went on at the global route). Run top 26 is run
top 23's flow with two sites clear on each side of the north strip's cells
instead of one. The probes below (P1 to P4, G1 to G3, T1) ran the router
outside the flow on those trees, from ``/var/cache`` scripts that are not part
of the repository: a global route with the given margins, ``-allow_congestion``
and 30 extra iterations, then the detailed router's first iteration with
``-output_drc`` (P), a global route alone with 50 iterations as the stage's
first route has (G), or the same as P with eight detailed-route iterations
(T). None of them repairs, adds diodes or runs the routed-guide stage.

Wrapped capacities at the grid's edge
-------------------------------------

Every global route of runs top 22 to 24, which gave the north strip its own
margins through ``set_global_routing_region_adjustment``, logged GRT-0113 and
GRT-0114 (361 to 722 of them a stage)::

    [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65532
    [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65526

Routes of the region alone, one 20 um band at a time, put them on the gcells
of the grid's last column (met1, about one a gcell row) and last row (met2,
309, one a column): a region that ends inside the last column or row makes
the router reduce edges of capacity 0 there, and the reduced value wraps to
about 65,532. A region past the die is refused (GRT-0066). Since ``69b6618``
``flow/top/route_layers.tcl`` stops the region one database unit short of the
last column and row (the router's gcell is 15 met2 tracks, 6.9 um), and the
warnings are gone. Which edges the wrapped values sat on, and whether the
router used them, was not traced in the router's source.

With the region kept off them, the stage's first route of run top 23's tree
(run top 25) ended with overflow, where run top 24's had none::

    met1            596008        144824           24.30%             1 /  0 / 20
    met2            540249        162431           30.07%             0 /  3 / 34
    met3            478139        115534           24.16%             2 /  1 / 99
    Total          2032356        502834           24.74%             4 /  6 / 210
    make: *** [flow/top.mk:134: build/tfm/8_global_route.odb] Error 1

The same route with other margins in the north strip (G1 to G3, 0.1 on met1
and met2 elsewhere) still overflows, even at 0.1, the margins of run top 18,
which had routed its own tree with none:

.. list-table::
   :header-rows: 1

   * - probe
     - north strip, met1 and met2
     - overflow after 50 iterations
   * - G1
     - 0.15, 0.15
     - 113
   * - G2
     - 0.15, 0.1
     - 104
   * - G3
     - 0.1, 0.1
     - 71

The overflow sits in two places: gcells between x 1,170 and 1,500 um in the
north strip, over the densest part of the register file (shorts between
``u_register_file.element_q`` nets and the gates of its read multiplexers),
and the gcell row that straddles the band's top edge (y 2,635.8 to
2,642.7 um) between x 1,380 and 1,462 um, where ``frame_s1``, ``frame_s2`` and
``frame_s1sq`` turn into the east column strip with 6 to 9 vertical tracks
a gcell. The cell area of the north strip per 100 um of width after detailed
placement is 0.40 to 0.51 of the strip between x 900 and 1,300 um and under
0.02 west of x 400 and east of x 1,900.

The detailed router's first iteration
-------------------------------------

.. list-table::
   :header-rows: 1

   * - probe
     - tree
     - margins met1 to met4, and in the north strip
     - global-route overflow
     - violations after iteration 0
   * - run top 18
     - run top 18's
     - 0.1, 0.1, 0, 0
     - 0 (stage)
     - 186,486
   * - P1
     - run top 23's
     - 0.1, 0.1, 0, 0; 0.2, 0.15
     - 202
     - 60,444
   * - P2
     - run top 23's
     - 0.1, 0.1, 0, 0; 0.35, 0.2
     - 2,902
     - 63,957
   * - P3
     - run top 23's
     - 0.35, 0.2, 0.1, 0.05; 0.5, 0.35
     - 47,029
     - stopped at 80% of the iteration with 84,889
   * - P4
     - run top 26's (two sites clear)
     - 0.1, 0.1, 0, 0; 0.2, 0.15
     - 570
     - 68,674

Run top 2 at 1.32:1, which routed, had 40,068 after its first iteration
(runs/top_08_strip_height.rst). P1's iteration lists 22,862 violations in its report,
20,051 of them (88%) in the north strip between x 600 and 1,600 um; its
shorts are 22,187 on met1, 8,579 on met2 and 12,357 on met3, and 1.08 m of
its 3.55 m of wire is on met1. Stricter margins in the north strip (P2)
moved wire off met1 and shorts onto met3 and met4 without lowering the count;
the lane's own margins everywhere (P3) left the global route far over
capacity and the detailed router worse. Two sites clear beside the north
strip's cells (run top 26) left global placement's database byte for byte
that of run top 23, so the placer did not act on the padding by instance
(the one site of ``bc80e1d`` acts in detailed placement only); in detailed
placement it raised the global route's overflow and the detailed router's
count (P4), so it was dropped.

So the margins do not decide the detailed router's count on this placement;
the pin and wire density of the register file's part of the north strip
does. Run top 18's tree, without the channel above ``u_profile_xz0``, began
three times higher.

What was not run
----------------

Does the detailed router get there?
-----------------------------------

Probe T1 is P1 with more iterations, at 14 threads::

    iteration      0       1       2       3       4       5
    violations  60,444  50,403  50,287  39,935  35,739  33,748
    minutes        6.9     8.0     7.2    13.0    12.8    12.6

It was stopped in iteration 6 to free the cores for the placements below.
Run top 2, which routed at 1.32:1, began at 40,068. T1's iterations 3 to 5
took off 21%, 11% and 6% of what was left, a rate that fell with each
iteration, so the north strip's placement was the thing to change before a
full detailed route is started (an inference from six iterations, not a
run to the end).

Runs top 27 and 28: spreading the north strip
---------------------------------------------

Run top 27 places at a density of 0.40 instead of 0.45 (run top 23's flow
otherwise, 6 threads). The north strip's cells now cover 0.13 to 0.46 of
its area per 100 um between x 300 and 1,900 um (0.01 to 0.51 at 0.45).
Setup after detailed placement is -1.216 ns (TNS -40.928 ns) and after the
tree -0.005 ns, on ``axi_araddr[2]`` to ``axi_rdata[26]_reg``; hold +0.064 ns.
On its tree (probes P5, G6, G8):

.. list-table::
   :header-rows: 1

   * - probe
     - north strip, met1 and met2
     - global-route overflow
     - detailed route
   * - P5
     - 0.2, 0.15
     - 85 after 50 iterations
     - 49,331 after the first iteration (60,444 at 0.45)
   * - G6
     - 0.1, 0.1
     - 44 after 50 iterations
     - not run
   * - G8
     - 0.2, 0.15 from the first gcell row wholly above the band
     - 107 after 50 iterations
     - not run

What overflow is left no longer sits over the register file: in G6, 11 of
its 13 listed gcells lie in the two gcell rows at the band's top edge (y
2,635.8 to 2,649.6 um) at the east column strip's north end (x 1,366 to
1,490 um), where ``frame_s1``, ``frame_s2``, ``frame_s1sq`` and
``final_tile`` turn south into the strip, with 6 to 9 vertical tracks a
gcell; the other two take ``frame_s1[12]`` over ``u_lane1``'s north-west
corner, which has none. Starting the north strip's margins a gcell
row higher (G8) did not help, and that change was not kept. Why the row has
so few vertical tracks was not found.

Run top 28 keeps the density at 0.45 and pads every cell by one site on each
side in global placement (``-pad_left 1 -pad_right 1``). Setup after
detailed placement was -1.207 ns; the tree stage stopped (``cts: groups
still apart after 26 pad buffers``), so it was dropped.

The flow places at 0.40 since ``f73d81e``. Probe T2 is T1 on run top 27's
tree (0.2 and 0.15 in the north strip, 30 global-route iterations, then the
detailed router at 8 threads)::

    iteration      0       1       2       3       4       5       6
    violations  50,093  33,223  32,817  19,601  14,397  11,338   9,867
    (T1, 0.45)  60,444  50,403  50,287  39,935  35,739  33,748  (stopped)

Its iterations 3 to 6 took off 40%, 27%, 21% and 13% of what was left, where
T1's iterations 3 to 5 took off 21%, 11% and 6%. T2 ended with iteration 6,
as it was set to; whether it converges was not run. Run top 27's stages were started again from the committed
files, to show that they give the same tree, and stopped in global
placement to free the cores for run top 29; that repetition was not made.

Run top 29: the column strips' mouths
-------------------------------------

Run top 29 is run top 27 with a soft placement blockage two gcell rows tall
(13.8 um) above each column strip's north end, so that global placement
leaves the rows where the strips' nets turn south to the wires. Setup was
-0.868 ns after detailed placement and +0.024 ns after the tree (hold
+0.052 ns). Its global route (P6, 0.2 and 0.15, 50 iterations) kept 90 over
capacity, against 85 without the blockage, and the detailed router's first
iteration left 50,577 (49,331); the gcells at the east mouth still
had 8 or 9 vertical tracks, now in the row that straddles the band's top edge
(y 2,635.8 to 2,642.7 um), while the blocked area above them held 44 tap
cells and 17 others (10% of its area). So the cells were not
what held those tracks down, and the blockage was not kept. The power grid
there (met4 straps at 55.2 um, met2 pads of the rail vias under them, a met5
strap just below the edge) is the grid of the rest of the strip; what else
takes the tracks in that row was not found.

What was not run
----------------

No routed-guide stage or detailed route in the flow: the global-route stage of
run top 25 stops on the overflow above. No probe repaired timing, added
diodes or trimmed the tree on the guides, so the counts above are for the
tree's netlist alone.
