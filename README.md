# kaifeng-tfm

kaifeng-tfm is the total-focusing-method delay generator of a 64-channel
phased-array flaw detector. For every pixel of a programmed grid and every
element of a wedge-coupled array, it finds the point on the wedge-to-part
interface where Snell's law holds, by bisection over a 256-sample interface
profile, and writes the two-leg travel time as a 16-bit delay in sample
periods. The block is built in sky130hd at 100 MHz: a top level `tfm` with
four instances of the hardened lane `tfm_lane`, four profile SRAMs and two
tile SRAMs.

<img src="runs/tfm_routed_top42.png" width="240" alt="routed top, run top 42">

The design is **not signed off**. The lane is: `signoff run
signoff/tfm_lane.toml` gave SIGNOFF PASS on its routed database and GDS (lane
6, rebuilt unchanged from a clean checkout as lanes 7 and 8, and judged again
with the die-area goal in its limits as lane 9, and rebuilt on a new machine
from the flow of `fbe668d` and signed off again with equal figures as lane
10). The top's last
full build on the 1.32:1 die (run top 8, picture `runs/tfm_routed.png`) gave
SIGNOFF FAIL with antenna, slack, clocks and electrical failing
(runs/top_05_rebuild.rst), and a probe of the later flow on the same
floorplan (run top 10) is described in runs/top_06_clock_trim.rst. The first
routed top on the specified 1.4:1 floorplan is run top 42 (the picture above),
described below.

The top's floorplan is the specified 1.4:1 with its control logic fenced into
a full-width north strip: 2,133.48 x 2,997.44 um (1.405:1, 6.395 mm2) since
commit `fb61436`, placed at a density of 0.40 since `f73d81e`. Runs top 18 to
29 could not route it: the global route kept 42 to 210 gcells over capacity
and the detailed router's count fell slowly (runs/top_09_north_routing.rst,
runs/top_10_guides.rst). The overflow came from the router itself: the north
strip's own margins were set through a region adjustment, and the router
gives a region's first and last gcell rows and columns almost none of their
met2 tracks, which put the overflow exactly where the north strip's wires
turn into the column strips (runs/top_11_region_rows.rst). Since `04f2996`
the margins (0.3 on met1, 0.2 on met2) hold for the whole die, and run top
30, the flow of `8439ee8` built from a clean build folder, is the first
1.4:1 top whose global-route and routed-guide stages end without overflow.
Its detailed route fell from 60,822 violations to 19,128 in nine
iterations, 95% of them in the north strip over the register file and the
element table, at a rate too low to finish, and was stopped; margins that
put more wire on met1 start higher, and higher ones overflow the global
route (runs/top_11_region_rows.rst). The cause is the wiring of the element
table in the 351 um strip: its east-west demand reaches 4 to 5 tracks per um,
about as much as met1, met3 and met5 offer there and three times the lane's
peak, and neither six other arrangements of the table's cells nor padding
its registers (runs top 32 to 39) lowered the detailed router's count. With
one of the table's two 64-to-1 read multiplexers taken out of the RTL, as a
measurement only, the count after the second iteration fell from 42,308 to
10,628 or 7,130 (runs top 40 and 41, runs/top_12_element_table.rst).
So the table now has one read multiplexer that the distributor and AXI reads
share (commit `d880991`; doc/plan.rst, Memories; review rows 35 to 43). Run
top 42, the flow of `d880991`, synthesizes the top to 17,936 cells, and its
detailed route ends with no violations after 14 iterations (22,261 after the
first), in 23 minutes at 14 threads (runs/top_13_shared_read_port.rst). Its
`signoff run` (not recorded) fails on setup (-0.328 ns), antennas (3 nets),
slew on antenna diodes and one reset-synchronizer crossing. Its clock checks
pass (the class failed only on run top 8's stale pending row, now removed),
its levels and record checks fail because the lane's sign-off report predates
the top's RTL change and the run was not recorded, and its other classes
pass, DRC and LVS included. Rows of the table below that say
"1.4:1 floorplan" come from run top 42, the other top rows from the 1.32:1
die of runs top 8 and 10.
The RTL was frozen at `4d349de`; the shared read port of the element table is
the one change since, with the detailed route as its reason.

The late change, the invalid flag in bit 15 of a delay, is taken as an ECO
([doc/eco.rst](doc/eco.rst)): patches in `eco/` for the RTL, model, cases and
benches, and a scripted stage on the routed lane (`make eco-lane`). `signoff
run signoff/tfm_lane_eco.toml --record` gave SIGNOFF PASS for the ECO lane
(run lane ECO 1), and its final netlist passes scan shift. The top with four
ECO lanes has its stage (`make eco-top-lanes`: the routed top with the ECO
lane's GDS and views, since the patches leave the top's RTL alone) and its
constraints (`constraints/tfm_eco.sdc`, without the case analysis on
`res_delay[15]`), but it passes its function checks only, since the frozen
top has no routed database on the 1.4:1 floorplan. Release 1.0 is not
declared.

## Targets and results

Figures come from the runs in [runs/runs.rst](runs/runs.rst), on the RTL of
`4d349de` except for top 42 and the bench rows; rows marked top 8 come from the flow of commit `5ae5363` with the
lane abstract of `529d27a`, the lane rows from that of `e24ce26`. Rows marked
"top 11" come from the flow of `c8c84f5` (placement and global route only),
rows marked top 15 to 17 from the flows of `fb61436` to `bc80e1d`, top 18
from that of `4bbd488`, tops 19 to 23 from `4bbd488` with the changes that
runs/top_09_north_routing.rst names, top 24 with the global-route stage of
`b04e264`, tops 25 to 29 and their probes with that of `69b6618` (and the
changes that runs/top_10_guides.rst names), top 30 from that of `8439ee8`
(top 31 with the change that its record names), tops 32 to 41 from that of
`739b369` with the changes that runs/top_12_element_table.rst names, top 42
from that of `d880991` (RTL included), lane 10
from that of `fbe668d`,
and lane ECO 1 from the flow and patches of this README's commit.
Rows marked "probe of top 10" come from the flow of `b573cba` with its antenna
round left out, run outside the flow and not recorded in `runs/signoff.csv`,
and the rows that name a later script's commit ran that script on the same
probe; they show where the changed flow goes, not a sign-off of it. Timing is
at ss_100C_1v60 with 0.3 ns setup uncertainty and 5% derate, and hold at
ff_n40C_1v95 and ss_100C_1v60; the SRAMs have a typical view only, derated
10%, so every figure that crosses an SRAM is an estimate. Sign-off figures of
the top time the lanes by their Liberty views; flat timing reads both levels'
netlists and extracted SPEFs.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| lane setup and hold, routed, sign-off extraction | no negative slack | setup +0.014 ns, hold +0.060 ns, both modes | lane 6, `signoff run` |
| top setup and hold, routed, sign-off extraction | no negative slack | setup **-0.762 ns** (7 endpoints, func) and **-0.249 ns** (shift); hold **-0.002 ns** at one input-port endpoint | top 8, `signoff run` |
| the same, 1.4:1 floorplan | no negative slack | setup **-0.328 ns** (25 endpoints, func, `table_read_q` to the job-field registers); shift and hold pass at both corners | top 42, `signoff run` without `--record` |
| the same, probe of top 10 | no negative slack | setup **-0.487 ns** (21 endpoints, func) and **-0.197 ns** (shift); hold **-0.026 ns** (`axi_phase` to `axi_phase_q_reg`) | probe of top 10, `signoff run` without `--record` |
| frame of 256 pixels by 64 elements | at most 34,000 cycles | 33,418 cycles | bench `test=workload` |
| lane throughput at CONTEXTS 12, 16, 24 | 8 x max(C, 13) / C cycles a delay | 8.67, 8.00, 8.00 | `scripts/run_lane_tb.sh` |
| delay accuracy, workload | stated in doc/plan.rst | largest 0.633 sample from the exact minimum | `model/accuracy.py` |
| insertion inside a lane | 3.5 ns | 2.042 ns | `scripts/clock_insertion.sh`, top 8 |
| insertion from `clk` and skew across both levels | 6.0 ns, 0.7 ns | 5.156 ns; skew **1.532 ns**, missed (spread inside the core and AXI register trees, 1.23 and 1.13 ns); 0.476 ns at the fast corner | `scripts/clock_insertion.sh`, top 8 |
| the same, 1.4:1 floorplan | 6.0 ns, 0.7 ns | 5.729 ns, lane 2.039 ns; skew 0.615 ns; 2.131 ns and 0.237 ns at the fast corner | `scripts/clock_insertion.sh`, top 42 |
| the same, trimmed trees | 6.0 ns, 0.7 ns | 5.119 ns; skew 0.607 ns (lane 0's flops 0.2 ns after the other lanes'); 0.292 ns at the fast corner | `scripts/clock_insertion.sh`, probe of top 10 |
| flat timing, both levels, both modes | no negative slack | setup **-0.753 ns** func and **-0.370 ns** shift at the slow corner; hold +0.119 ns slow, +0.060 ns fast | `scripts/flat_timing.sh`, top 8 |
| the same, trimmed trees | no negative slack | setup **-0.602 ns** func (`prof_valid` to `profile_valid_reg`) and **-0.313 ns** shift; hold +0.084 ns slow, +0.023 ns fast | `scripts/flat_timing.sh`, probe of top 10 |
| the same, 1.4:1 floorplan, each level held to its own limits | no violation | setup **-0.329 ns** func slow (23 endpoints), shift passes; hold +0.093 ns slow, +0.021 ns fast; **86 top pins** over slew at the slow corner (antenna diodes); no load, fanout or unannotated net | `scripts/flat_timing.sh`, top 42 |
| the same, each level held to its own limits | no violation | setup **-0.602 ns** func slow, +0.382 ns shift slow (present SDC); hold +0.084 ns slow, +0.023 ns fast; **169 top and 8 lane boundary pins** over slew at the slow corner, none at the fast; no load or fanout violation; no net without parasitics | `scripts/flat_timing.sh` of `4b83943`, probe of top 10 |
| lane slew, load | Liberty's limits | within them | lane 6, `signoff run` |
| IR drop, top plus lane | 3% (2.0% top, 1.0% lane) | 0.591% VPWR, 0.588% VGND (top 0.57%, lane 0.02%) at an assumed activity of 0.2 | `scripts/ir_drop.sh`, top 8 |
| the same, workload activity | 3% (2.0% top, 1.0% lane) | 0.532% VPWR, 0.535% VGND (top 9.29 mV, lane 0.30 mV), activity from the workload simulated on both final netlists | `scripts/ir_drop.sh` of `63d6b9c`, probe of top 10 |
| the same, 1.4:1 floorplan | 3% (2.0% top, 1.0% lane) | 0.525% VPWR, 0.507% VGND (top 9.12 mV, lane 0.32 mV), workload activity on both final netlists | `scripts/ir_drop.sh`, top 42 |
| lane IR drop at its workload | 1.0% | passes (power 54.9 mW) | lane 6, `signoff run` |
| lane die area | 680,000 um2 | 677,710 um2 | lane 9, `signoff run` |
| lane utilization | starts at 50% | 50.0% placed, 54.7% routed with taps | lane 3, `scripts/ir_drop.sh` |
| die aspect | about 1.4:1 | 2,173.50 x 2,864.16 um, 1.32:1, after the column strips were widened to 200 um for routing | top 8 |
| die aspect and area, 1.4:1 floorplan | 1.4:1, 6.4 mm2 | 2,133.48 x 2,986.56 um, 1.3999:1, 6.372 mm2; not yet routed | top 11, `make check-top` |
| nets across the north lanes | half the strips' met2 and met4 tracks | 340 of 1,174 tracks (686 of 1,304 on the 1.32:1 die) | top 11 and top 10, `make check-top` |
| global-route overflow, 1.4:1 floorplan | none | 0 with the 350.88 um north strip at margins of 0.1 on met1 and met2 (1,671 on the 312.80 um strip, run top 11), which the detailed route can't meet | tops 15 to 18 |
| detailed-route violations, 1.4:1 floorplan | none | **233,086** after the first iteration, not converging (top 17); **186,486** at density 0.45, rising in the second (top 18) | tops 17 and 18 |
| global-route overflow with the north strip's own margins | none | **1,997** after five iterations at 0.35 and 0.2 on met1 and met2 (top 23); 0 at the end of the first route at 0.2 and 0.15 with wrapped capacities at the grid's edge (top 24), **210** once the region is kept off them (top 25), **71** at 0.1 and 0.1; all with the channel above `u_profile_xz0` | tops 23 to 25 |
| detailed-route violations, run top 23's tree | none | **60,444** after the first iteration at 0.2 and 0.15 in the north strip, **63,957** at 0.35 and 0.2, **33,748** after the sixth (probes outside the flow, stopped) | top 25 probes P1, P2, T1 |
| the same at a density of 0.40 | none | global route **85** over capacity after 50 iterations (**44** at 0.1 and 0.1 in the north strip); **49,331** violations after the first detailed-route iteration, **9,867** after the seventh (probes outside the flow) | top 27 probes P5, G6, T2 |
| global-route overflow, margins on the whole die | none | **0** after every route of the global-route stage and of the routed-guide stage (0.3 and 0.2 on met1 and met2); the region of runs top 25 to 29 left 42 on the same placement | top 30 |
| detailed-route violations, margins on the whole die | none | **60,822** after the first iteration, **19,128** after the ninth, falling 9% an iteration when stopped; 95% in the north strip (probe dr_c) | top 30 |
| detailed-route violations, other arrangements of the north strip | none | **53,995** and **44,632** after the first two iterations with the column above `u_profile_xz0` in the north region (run top 30's placement: **53,507** and **42,308**, probes on detailed placement); bands and columns for the element table's bits overflow the global route (**5,523** after three iterations against **147**) | tops 32 to 38 |
| the same with one of the element table's two read multiplexers taken out (measurement only) | none | **21,786** and **10,628** without the AXI read of the table, **16,366** and **7,130** without the element-data multiplexer, after the first two iterations | tops 40 and 41 |
| detailed-route violations, the element table with one read multiplexer | none | **0** after 14 iterations (22,261 after the first); global route without overflow; setup -0.284 ns and hold +0.110 ns on the routed guides (global-route estimates) | top 42 |
| frame under continuous reads of the element table | at most 34,000 cycles | 33,419 cycles (33,418 without reads) | bench `test=registers` |
| die aspect and area, taller north strip | 1.4:1, 6.4 mm2 | 2,133.48 x 2,997.44 um, 1.405:1, 6.395 mm2 | tops 14 to 18 |
| ECO lane sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.009 ns, hold +0.060 ns, 54.99 mW, `bench_invalid_delays` 16 | lane ECO 1, `signoff run` |
| channels between lanes | at most 30 um | 29.92 um | top 8, `make check-top` |
| pin edges, macro orientation, layers, aspect, lane outline | as planned | 48 of 48 floorplan checks on the placed top | top 11, `make check-top` |
| scan chains, balanced within 10% | 4 per lane, 4 at the top | lane 1,233 to 1,234 flops, top 952 to 953 | lane 5, top 7 |
| scan shift through every chain | each chain's length as traced | passes at both levels, routed netlists (20 chains at the top) | `scripts/scan_shift.sh`, top 8 |
| the same, 1.4:1 floorplan | each chain's length as traced | passes; the top's own chains 954 to 955 flops | `scripts/scan_shift.sh`, top 42 |
| no control output unknown after reset | four-state RTL simulation | passes | `scripts/xprop.sh` |
| lane DRC, LVS, antennas | clean | clean | lane 7, `signoff run` |
| top DRC, LVS | clean | clean | top 8, `signoff run` |
| top antennas, 1.4:1 floorplan | clean | **3 nets** over the ratio, on met4 at profile-memory data inputs | top 42, `signoff run` |
| top antennas | clean | **11 nets** over the ratio | top 8, `signoff run` (the probe of top 10 left out the antenna round and says nothing here) |
| top slew, load, 1.4:1 floorplan | 0.5 ns (SDC), Liberty's load | **86 pins** over slew at ss, all on antenna diodes (worst 0.791 ns), 3 at tt; none over load; `rst_n` and `axi_aresetn` unbuffered at their synchronizers | top 42, `signoff run` |
| top port skew, clock-pin slew, 1.4:1 floorplan | 0.5 ns `clk`, 0.6 ns `axi_clk`; 150 ps at tt | within them (the clocks class passes) | top 42, `signoff run` |
| top DRC, LVS, routing, IR, power grid, macros, equivalence, 1.4:1 floorplan | clean | pass; reset synchronizer crossing **fails** (its first stage feeds a scan lockup latch) | top 42, `signoff run` |
| top slew, load | 0.5 ns (SDC), Liberty's load | **883 pins** over slew, **5** over load at the slow corner; probe of top 10: **182 pins** over slew (worst 0.755 ns on lane 0's clock branch), none over load | top 8 and probe of top 10, `signoff run` |
| top port skew, clock-pin slew | 0.5 ns `clk`, 0.6 ns `axi_clk`; 150 ps at tt | **0.648 ns**, **0.645 ns**, **578 ps**; probe of top 10: all within | top 8 and probe of top 10, `signoff run` |
| global-route overflow | none | lane 0, top 0 | lane 7, top 8 |
| synthesized cells | lane 54,000, top 39,000 at most | lane 44,528, top 17,936 (19,674 with two read multiplexers in the element table, top 4) | lane 3, top 42 |
| coverage, lines and branches | 90% | top 99.7% and 98.8%, lane 100% and 98.8% | `make test` on 1aeb243, top again on the shared read port (`make test` after `d880991`) |
| mutants caught, all and control | 85% and 70% | top 93.3% and 85%, lane 100% and 100% | `make test` on 1aeb243, top again on the shared read port |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model and its cases, the RTL of both
levels (frozen), the top-level testbench (twelve runs), the lane's own
testbench at three sizes, constraints for the `func` and `shift` modes, the
flow of both levels from synthesis to GDS, the routed layouts and GDS of both
levels (the top's from the flow of run top 8), the first sign-off run of the top, and the project's own checks on
both routed levels: flat timing, clock insertion and skew, scan shift,
four-state simulation and the IR-drop sum.

Open, each with its figure in `signoff/pending` (run top 8) or above:

- The top's sign-off on the 1.4:1 floorplan. Run top 42 (the element table
  with one read multiplexer) is routed to GDS with no detailed-route
  violations, and `signoff run` on it passes every class but four, each now
  a row of `signoff/pending`: setup -0.328 ns in `func` on the new
  table-read path, 3 nets over the antenna ratio, 86 antenna diodes over the
  slew limit with the reset ports unbuffered, and the core reset
  synchronizer's first stage feeding a scan lockup latch
  (runs/top_13_shared_read_port.rst). DRC and LVS pass. The lane's
  sign-off must run again for the levels check, since its report names the
  top's changed RTL, and a recorded run from a clean checkout (`make
  signoff`) is still to come.
- No bench run stops `axi_phase` during a table read, so the case of review
  row 35 (a read left waiting while `axi_clk` is stopped) rests on reasoning.
  Review row 43 (a table write in the AXI cycle of a start acceptance) is
  open in the specification. The bench's table-read frame checks the frame
  time against its limit only, so a hold of more than one cycle per read
  would pass it.
- A build of the top from a clean checkout with the current flow (run top
  42 reused the lane and kit of the build folder). The routed-database ECO
  of the top (`make eco-top`), which could repair the last setup paths, stopped
  on its first routed top in `repair_timing` (GRT-0703) and is not in the path
  to the final views.
- The top with four ECO lanes: its build (`make eco-top-lanes`, written and
  checked only up to the test of the top's RTL), `signoff run
  signoff/tfm_eco.toml`, and flat timing, clock insertion, scan shift and IR
  drop with the ECO lanes (in `scripts/signoff.sh`, not yet run), and release
  1.0.
- Top antennas, slew, setup in `func` (`prof_valid` paths), hold on
  `axi_phase`, and the clocks row of `signoff/pending`, all from runs top 8
  and 10 on the 1.32:1 die. Since `ab3f382` both resets are held released in
  `shift` by case analysis, since the chains shift with them released, so the
  `rst_n` bypass (-0.249 ns in run top 8) is no longer timed there; no routed
  top has been judged with it.
- Routed detours: `scripts/route_detours.tcl` lists 18 nets of the probe of
  run top 10 routed over twice their pins' spanning tree (worst 3.46 times).
- Sign-off of the top: only SIGNOFF PASS at every level counts.

Five mutants of the top's draw survive. The zero test in the lane's sign stage
(rtl/tfm_lane_probe.sv:611) changes only where the less-than test already
decides. Two idle contexts that issue reads (rtl/tfm_lane_contexts.sv:52) and
a profile memory's port-0 select held active (rtl/tfm_profile_ram.sv:27) add
only SRAM reads whose data is discarded. Bench assertions on the memories'
select pins catch both in a copy of the bench, but the sign-off's design check
does not accept a bench that reaches inside the design, so they are not in the
bench. A result-link credit reset to one (rtl/tfm_column_stage.sv:53) gives a
lane a credit that it never needs: the bench run `test=stall` holds
`tile_ready` low for up to 4,500 cycles, but the tile writer takes a result
every cycle, so no result buffer holds more than one entry and the lanes go
idle instead of waiting for credits.

Known weak points: the IR-drop sum's top power uses placement-estimated
parasitics, and its activity step builds and runs the workload on the
netlists, about half an hour; the four-state simulation misses a missing reset
whose input is already 0 while the reset is unknown (Icarus takes the else
branch).

## Using the repository

You need the machine's EDA tools on PATH (Yosys with read_slang, OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3) and the sky130A kit with its
SRAM macros in `$PDK_ROOT`. The project's sign-off tool is `signoff`,
installed on the machine; the project configures it in `signoff/` and writes
none of its checks. Run `make setup` once on a new machine: the layout
pictures need xvfb.

| command | what it does |
|---|---|
| `make test` | the test suite that CI runs (about 15 minutes on 15 cores) |
| `make` | both levels from synthesis to GDS, with the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/` |
| `make signoff` | `make` and the ECO builds, then `signoff run --record` on both levels, frozen and ECO, and the project's own checks on both builds (hours) |
| `make place-lane cts-lane route-lane final-lane abstract-lane` | the lane stage by stage |
| `make place-top cts-top route-top final-top check-top` | the top stage by stage, with the lane's views |
| `make handoff` (`handoff-frozen`, `handoff-lane`) | the hand-off folder `build/handoff` with its manifest: views of both levels, frozen and ECO (only the frozen levels, only the frozen lane), see [integration notes](doc/integration.rst) |
| `scripts/flat_timing.sh`, `scripts/clock_insertion.sh` | flat timing and clock insertion across both levels |
| `make eco-top` | repair on the routed top (`9_route.odb` to `9_eco.odb`, `flow/eco.tcl`): setup, slew and load at the slow corner, hold at the fast and then the slow corner; not in the path to the final views |
| `make eco-src`, `make eco-test` | the patched copy of the sources in `build/eco/src`, and its cases, testbenches and function sign-off at both levels |
| `make eco-top-lanes` | the routed top with the ECO lanes in `build/tfm_eco`: the top's RTL checked unchanged by the patches, its database, netlists and parasitics copied, its GDS streamed with the ECO lane's, and its comparison with the routed top |
| `make eco-lane` | the RTL patches of `eco/` taken as an ECO on the routed lane, `build/tfm_lane/10_final.odb` to `build/tfm_lane_eco` with GDS, SPEF, views and a comparison that stops on a moved pin, grid shape or cell ([runs/lane_eco_diff.rst](runs/lane_eco_diff.rst)) |
| `make check-top`, `scripts/route_detours.tcl` | the floorplan check of the placed top, the list of nets routed over twice their pins' spanning tree |
| `ROUTE_RESUME=9_route_main` (or `9_route_round1`) with the command of `9_route` in `flow/top.mk` | the top's detailed-route stage from its database after the main route or the antenna round |
| `scripts/scan_shift.sh`, `scripts/xprop.sh`, `scripts/ir_drop.sh` | scan shift, four-state simulation, IR-drop sum |
| `scripts/run_bench.sh`, `scripts/run_lane_tb.sh` | the top-level testbench, the lane testbench at three sizes |
| `python3 model/gen_cases.py` | writes the testbench's cases in `tests/cases/` |

Build results go to `build/`. Documents: [plan](doc/plan.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst).
