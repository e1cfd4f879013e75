# kaifeng-tfm

kaifeng-tfm is the total-focusing-method delay generator of a 64-channel
phased-array flaw detector. For every pixel of a programmed grid and every
element of a wedge-coupled array, it finds the point on the wedge-to-part
interface where Snell's law holds, by bisection over a 256-sample interface
profile, and writes the two-leg travel time as a 16-bit delay in sample
periods. The block is built in sky130hd at 100 MHz: a top level `tfm` with
four instances of the hardened lane `tfm_lane`, four profile SRAMs and two
tile SRAMs.

<img src="runs/tfm_routed_top47.png" width="240" alt="routed top, runs top 47 and 48">

## Release 1.0

Release 1.0 is commit `af6f763`. One `make signoff` run from a clean checkout
of that commit with an empty build folder (run top 48, with lane 12) rebuilt
the kit views, both levels to GDS and both ECOs, ran `signoff run --record`
on the four configurations and the project's own checks; `make handoff` and
`signoff run --release` on each configuration followed on the same build.
The release is **not signed off**. `tfm_eco` is SIGNOFF OPEN on its frozen
check, which stops when its start database is the final layout itself (the
late change leaves the top's routed database unchanged), and the project's
route-detour check fails on 7 nets. Both stand in `signoff/pending` with
their figures and causes. The later commits change `scripts/signoff.sh`'s
summary (`7fd672a`: a SIGNOFF OPEN verdict now counts as open, not passed),
the comment that gives the reason for holding both resets in `shift` in
`constraints/tfm.sdc` (no constraint changed, but the file is an input of the
top's flow stages), records and documents only.

| configuration | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `tfm_lane` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `tfm` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |
| `tfm_lane_eco` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `tfm_eco` | SIGNOFF OPEN, 30 passed, open: frozen (`tool:` row) | SIGNOFF FAIL, 31 passed, failed: frozen |

The release runs add the `record` check against the recorded figures, which
the `--record` runs write instead of compare. Of the 65 databases,
netlists, views and constraint files of run top 48's build, 63 equal run top
47's byte for byte, the final ones of all four levels included; the top's
`7_tree.odb` and the lane's `8_global_route.odb` differ, and the stages after
them are equal again (not looked into). The picture above is therefore also
run top 48's layout.

How the top got here: runs top 18 to 41 found that the element table's two
64-to-1 read multiplexers overfilled the north strip's wiring
(runs/top_09_north_routing.rst to runs/top_12_element_table.rst); the table
now has one shared read multiplexer (commit `d880991`, doc/plan.rst,
Memories; review rows 35 to 43), and run top 42 was the first 1.4:1 top to
route in detail (runs/top_13_shared_read_port.rst). Runs top 43 to 45 took
its failing sign-off classes at their causes: scan stitching that kept a
reset synchronizer's first stage off the lockup latches, buffers on the
reset ports, buffers before macro inputs that diodes cannot protect, the
repair on the routed database, and buf_4 port buffers. Runs top 46 and 47
(runs/top_15_extracted_repair.rst) took the last two, a hold miss on
`axi_phase` and 9 slew pins, at their causes in the repair's own timing:
the resizer's placement estimates read slews up to three times below the
extraction, and the port's budget refers to another register in the
repair's one-corner session than in sign-off.
Run top 48 is the release run. The RTL was frozen at `4d349de`; the shared
read port of the element table is the one change since, with the detailed
route as its reason.

## Targets and results

The figures come from run top 48 (lane 12) at commit `af6f763`, except
where the source names a test or another run. The history of each target is in
[runs/runs.rst](runs/runs.rst) and the records beside it. Timing is at
ss_100C_1v60 with 0.3 ns setup uncertainty and 5% derate, and hold at
ff_n40C_1v95 and ss_100C_1v60. The SRAMs have a typical view only, derated
10%, so every figure that crosses an SRAM is an estimate. Sign-off figures
of the top time the lanes by their Liberty views; flat timing reads both
levels' netlists and extracted SPEFs.

| target (the specification's) | limit | measured | source |
|---|---|---|---|
| setup and hold of the top, extracted, `func` and `shift`, three corners | no negative slack | setup +0.151 ns, hold +0.048 ns | `signoff run`, `tfm` |
| the same, lane | no negative slack | setup +0.014 ns, hold +0.060 ns | `signoff run`, `tfm_lane` |
| the same, ECO lane and top with four ECO lanes | no negative slack | lane setup +0.009 ns, hold +0.060 ns; top setup +0.151 ns, hold +0.048 ns | `signoff run`, `tfm_lane_eco`, `tfm_eco` |
| flat timing across both levels, both modes, slow and fast corners | no violation | setup +0.014 ns, hold +0.093 ns slow, +0.050 ns fast; with the ECO lanes +0.009 ns, +0.100 ns, +0.050 ns; no slew, load or fanout violation | `scripts/flat_timing.sh` |
| insertion from `clk` to every flop and SRAM clock pin, inside a lane, skew | 6.0 ns, 3.5 ns, 0.7 ns | 5.305 ns, 2.039 ns, 0.505 ns slow; 2.000 ns, 0.778 ns, 0.192 ns fast; with the ECO lanes 5.305 ns, 2.045 ns, 0.497 ns slow | `scripts/clock_insertion.sh` |
| I/O budgets (profile 4.5 ns, tile 5.0 ns, sequencer 3.5 ns, AXI4-Lite 8 ns) | met | in the constraints and met by the slack above; port skew 0.232 ns at the top, 0.175 ns in the lane | `signoff run` |
| slew, load, DRC, LVS, antennas, crossings | clean | clean at both levels, frozen and ECO | `signoff run` |
| IR drop per rail, top plus lane, 8 mW per SRAM | 3% (2.0% top, 1.0% lane) | 0.525% VPWR, 0.507% VGND at workload activity, also with the ECO lanes | `scripts/ir_drop.sh` |
| frame of 256 pixels by 64 elements | at most 34,000 cycles | 33,418 cycles | bench `test=workload` |
| invalid delays of the ends case, ECO | the model's count, 16 | 16 | bench of the ECO, `signoff run` |
| floorplan | a rectangle of about 1.4:1 | 2,133.48 x 2,997.44 um (1.405:1), 6.395 mm2 | `signoff run`, `tfm` |
| lane utilization | starts at 50% | 50.0% placed, 54.3% routed with taps | lane 3, `signoff run` |
| channels between lanes, pin edges, macro column and orientation, routing layers | at most 30 um; as specified | 29.92 um; 48 of 48 floorplan checks on the placed top | `make check-top` |
| scan chains, balanced within 10% | four per lane, four at the top | lane 1,233 to 1,234 flops, top 954 to 955; shift simulation passes through all 20 chains, also with the ECO lanes | `scripts/scan_shift.sh` |
| no control output unknown after reset | four-state simulation | passes | `scripts/xprop.sh` |
| coverage, lines and branches (the sign-off's bar) | 90% | top 99.7% and 98.8%, lane 100% and 98.8% | `signoff run` |
| mutants caught, all and control (the sign-off's bar) | 85% and 70% | top 93.3% and 85%, lane 100% and 100% | `signoff run` |
| lane throughput at CONTEXTS 12, 16, 24 | 8 x max(C, 13) / C cycles a delay | 8.67, 8.00, 8.00 | `scripts/run_lane_tb.sh` in `make test` |
| delay accuracy, workload | below 0.75 sample against the exact time through the last probe's sample (doc/plan.rst) | largest 0.631 sample, and 0.633 from the exact minimum, which has no stated bound | `model/accuracy.py` |
| routes over twice their pins' spanning tree (the project's own bar) | none | **7 nets**, worst 2.23 times, all across a memory | `scripts/route_detours.tcl` |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model and its cases, the RTL of both
levels (frozen) and the late change as a patch in `eco/`, the top-level
testbench, the lane's own testbench at three sizes, constraints for the `func`
and `shift` modes, the flow of both levels from synthesis to GDS with the
repair on the routed top, the ECO on the routed lane, the sign-off of
`tfm_lane`, `tfm` and `tfm_lane_eco` (SIGNOFF PASS with `--record` and with
`--release`), the hand-off folder (`make handoff`, 206 files of run top 48 with their
manifest, [integration notes](doc/integration.rst), [ECO notes](doc/eco.rst)),
and the project's own checks listed above that pass.

Open:

- `tfm_eco` is SIGNOFF OPEN on its frozen check (SIGNOFF FAIL with
  `--release`), a `tool:` row in `signoff/pending`. The check stops when its
  start database is the final layout itself, and the late change leaves the
  top's routed database unchanged (`make eco-top-lanes` copies it).
  `scripts/eco_diff.tcl` stands in and passes (outline, pins, grid and every
  cell as in the routed top, 0 cells and 0 nets changed).
- Routed detours: `scripts/route_detours.tcl` fails, listed in
  `signoff/pending`. 7 nets are routed over twice their pins' spanning tree
  (worst 2.23 times, 442.6 um of tree and 986.8 um of wire). Every such net
  runs north-south across a memory between repeaters placed in the gaps at
  its ends. The memories block met1 to met4 and met5 runs east-west, so the
  route goes round. Moving those repeaters to the channels beside the
  memories was not tried.
- The repair's slew step leaves the tree net `clknet_4_5_0` to the tree. It
  read 0.497 to 0.505 ns from one route to the next in run top 46 and passes
  in runs top 47 and 48 (no pin over the limit), with no margin.
- No bench run stops `axi_phase` during a table read or takes a write at the
  AXI edge that ends a start acceptance, so review rows 35 (a read left
  waiting while `axi_clk` is stopped) and 43 rest on reasoning. The bench's
  table-read frame takes a read in about every third AXI cycle, not every
  other, and checks the frame time against the 34,000-cycle limit only, so a
  hold of more than one cycle per read would pass it. The lengthening of a
  frame by table reads has no stated bound. The figures for it in
  doc/plan.rst (Memories) come from simulation with a read driver that the
  bench does not contain, and no bench run measures it. No bench frame is
  checked against the frame-time bound of 2N + 1,232 cycles, except the
  workload frame against 34,000.
- The specification gives no bound on the delay's excess over the exact
  minimum of the travel time over the profile (doc/plan.rst, Accuracy). The
  workload frame's figure in the table above is an example, not a limit.

Five mutants of the top's draw survive. The zero test in the lane's sign stage
(rtl/tfm_lane_probe.sv:611) changes only where the less-than test already
decides. Two idle contexts that issue reads (rtl/tfm_lane_contexts.sv:52) and
a profile memory's port-0 select held active (rtl/tfm_profile_ram.sv:27) add
only SRAM reads whose data is discarded. Bench assertions on the memories'
select pins catch both in a copy of the bench, but the sign-off's design check
does not accept a bench that reaches inside the design, so they are not in the
bench. A result-link credit reset to one (rtl/tfm_column_stage.sv:53) can't
be seen in the functional mode. The extra credit leaves the column stage only
in the first cycle after the core reset, and the lane takes its reset two
registers later (`lane_reset_n_q` in rtl/tfm.sv, `rst_n_pin` in
rtl/tfm_lane.sv), so its credit count is still held at four. In scan mode
the lane's pin register is bypassed and the lane would count the credit, but
no bench runs traffic in scan mode. Besides, the tile writer takes a result
every cycle, so no run fills a result buffer (the bench run `test=stall`
holds `tile_ready` low for up to 4,500 cycles, and the lanes go idle instead
of waiting for credits).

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
| `make` | both levels from synthesis to GDS, with the hand-off views (GDS, netlists, SPEF and SDC of both levels, LEF and Liberty of the lane) under `build/` |
| `make signoff` | `make` and the ECO builds, then `signoff run --record` on both levels, frozen and ECO, and the project's own checks on both builds (hours) |
| `make place-lane cts-lane route-lane final-lane abstract-lane` | the lane stage by stage |
| `make place-top cts-top route-top final-top check-top` | the top stage by stage, with the lane's views |
| `make handoff` (`handoff-frozen`, `handoff-lane`) | the hand-off folder `build/handoff` with its manifest: views of both levels, frozen and ECO (only the frozen levels, only the frozen lane), see [integration notes](doc/integration.rst) |
| `scripts/flat_timing.sh`, `scripts/clock_insertion.sh` | flat timing and clock insertion across both levels |
| `make eco-top` | repair on the routed top (`9_detail.odb` to `9_route.odb`, `flow/eco.tcl`): setup, slew and load at the slow corner, hold at the fast and then the slow corner, then up to three rounds on the extraction (nets over 90% of the slew limit split or given a stronger driver, input ports below 0.25 ns hold given a delay cell), each routing its changed nets again in detail; in the path to the final views |
| `make eco-src`, `make eco-test` | the patched copy of the sources in `build/eco/src`, and its cases, testbenches and function sign-off at both levels |
| `make eco-top-lanes` | the routed top with the ECO lanes in `build/tfm_eco`: the top's RTL checked unchanged by the patches, its database, netlists and parasitics copied, its GDS streamed with the ECO lane's, and its comparison with the routed top |
| `make eco-lane` | the RTL patches of `eco/` taken as an ECO on the routed lane, `build/tfm_lane/10_final.odb` to `build/tfm_lane_eco` with GDS, SPEF, views and a comparison that stops on a moved pin, grid shape or cell ([runs/lane_eco_diff.rst](runs/lane_eco_diff.rst)) |
| `make check-top`, `scripts/route_detours.tcl` | the floorplan check of the placed top, the list of nets routed over twice their pins' spanning tree |
| `ROUTE_RESUME=9_route_main` (or `9_route_round1`) with the command of `9_detail` in `flow/top.mk` | the top's detailed-route stage from its database after the main route or the antenna round |
| `scripts/scan_shift.sh`, `scripts/xprop.sh`, `scripts/ir_drop.sh` | scan shift, four-state simulation, IR-drop sum |
| `scripts/run_bench.sh`, `scripts/run_lane_tb.sh` | the top-level testbench, the lane testbench at three sizes |
| `python3 model/gen_cases.py` | writes the testbench's cases in `tests/cases/` |

Build results go to `build/`. Documents: [plan](doc/plan.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst).
