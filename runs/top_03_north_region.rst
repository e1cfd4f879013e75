Top placement with the register file in the north strip
========================================================

The top's detailed route of run top 5 did not converge, and 65% of the
violations of a diagnostic route lay in the west column strip beside lane 0.
The placed top showed why: 970 of the register file's 2,049 flops and most of
its read multiplexer sat in the west strip, and 97 more in the east strip,
against the plan, which puts the register file in the north strip::

    module             north    west    east   (flops, run top 5)
    u_register_file      982     970      97
    u_tile_writer          0      54     517

So the element table's read cone was spread along the strip that also carries
every north-south wire past lane 0, and about 250 of the 691 nets that crossed
the middle of the north lanes were nets between gates of that one cone.

Fix
---

``flow/top/groups.tcl`` gives global placement a region in the north strip.
Synthesis is flat, so its members are found in the netlist: the whole
``axi_clk`` domain by its clock (the register file, 2,243 flops), the
distributor's flops by name (101), and then every gate whose loads all lie in
the group, or whose inputs come from it (both of two, or half or more of three
or more), until nothing changes. That gives 8,723 more cells, 104,754 um2 in a
region of 1,400 x 177.6 um (42%). The region is removed after global
placement, so that repair, the clock tree and legalization are free.

Four trials came before this one, each stopped at the first stage that showed
its fault:

.. list-table::
   :header-rows: 1

   * - trial
     - what was tried
     - what happened
   * - 1
     - register file only, whole north strip, soft blockages over the three
       profile gaps
     - ``GPL-0301 Utilization 113.480 % exceeds 100%``: the placer counts
       every soft blockage (290,407 um2) as fixed area inside each region,
       wherever it lies. The blockages over the profile gaps were removed;
       the one between the tile memories stays.
   * - 2
     - place the group first, hold it (FIRM), place the rest
     - ``GPL-0305``: the second placement diverged at an overflow of 0.24.
   * - 3
     - register file only, read multiplexer joined by a strict majority
     - placed: -9.067 ns on the AXI read path and -8.950 ns from
       ``element_index`` into the distributor. The multiplexer's first level
       (a22oi with two selects) stayed outside and went to the west strip.
   * - 4
     - AXI domain and distributor, 1,400 um region, timing-driven second pass
     - placed: -8.107 ns on the AXI read path. The buffers that the
       timing-driven pass inserts join no group, so they were pushed out of
       the region, and one path ran 2 mm down the column and back.

The second placement pass is therefore not timing-driven, and repair in
detailed placement buffers the nets once the region is gone.

Result
------

Cell area by region after detailed placement (um2; the strips are the column
strips between y = 528 and 2,668 um)::

    region      run top 5    this run
    west          91,000       48,827
    east          80,000       44,834
    north         86,000      172,812
    column         11,000      50,684
    south          20,000      24,180

Placed timing at the slow corner with ideal clocks was -1.376 ns (TNS -58.3 ns),
all in the tile writer's arbitration between the four result buffers, against
+0.139 ns in run top 5 with a timing-driven pass. After the clock tree and
setup repair it was +1.297 ns with placement parasitics, and hold +0.054 ns
after 8 hold buffers.

The strips were emptier, but the wires were not shorter. Global route with
margins of 0.35, 0.2, 0.1 and 0.05 on met1 to met4 ran 19 extra iterations
without clearing its overflow, and a separate five-iteration route with
``-allow_congestion`` showed far more demand than run top 5 had::

    met1            372421        161188           43.28%            18 /  2 / 39445
    met2            426127        213424           50.08%             2 / 18 / 45163
    met3            337310        124147           36.81%            10 /  2 / 18209
    met4            234650         73450           31.30%             2 /  9 / 12497
    met5             61776         15594           25.24%             3 /  1 / 1916
    Total          1432284        587803           41.04%            35 / 32 / 117230

The half-perimeter wire length of the placed top was 3,062,461 um against
1,989,127 um in run top 5, 54% more. Nets driven by the register file's flops
grew from 56,457 to 217,311 um and nets between gates from 208,043 to
563,414 um: the region, half full and not timing-driven, spread the element
table and its multiplexers over 1,400 um, and the repair buffers of the nets
that leave it ran far. The region was dropped. The next run widens the strips
instead (runs/top_04_wide_strips.rst).
