# kaifeng-tfm

kaifeng-tfm is the total-focusing-method delay generator of a 64-channel
phased-array flaw detector. For every pixel of a programmed grid and every
element of a wedge-coupled array, it finds the point on the wedge-to-part
interface where Snell's law holds, by bisection over a 256-sample interface
profile, and writes the two-leg travel time as a 16-bit delay in sample
periods. The block is built in sky130hd at 100 MHz: a top level `tfm` with
four instances of the hardened lane `tfm_lane`, four profile SRAMs and two
tile SRAMs.

<img src="runs/tfm_lane_routed.png" width="200" alt="routed lane">

The design is **not signed off**. The lane is: `signoff run
signoff/tfm_lane.toml` gave SIGNOFF PASS on its routed database and GDS (lane
6 in the runs table). The top is routed to GDS (run top 7, commit `743da1f`, picture
`runs/tfm_routed.png`); its first `signoff run signoff/tfm.toml` gave SIGNOFF FAIL
with drc and lvs passing and structure, crossings, antenna, slack, clocks,
electrical, macros and record failing (runs/top_04_wide_strips.rst). The RTL is
frozen at `4d349de`.

## Targets and results

Figures come from the runs in [runs/runs.rst](runs/runs.rst), on the RTL of
`4d349de`; rows marked top 7 come from the flow of commit `c62d874`, the
others from that of `e24ce26`. Timing is at
ss_100C_1v60 with 0.3 ns setup uncertainty and 5% derate, and hold at
ff_n40C_1v95; the SRAMs have a typical view only, derated 10%, so every figure
that crosses an SRAM is an estimate. Rows marked top 5 and top 7 time the routed lanes
with the top after global route, whose parasitics are the router's estimate,
not an extraction.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| lane setup and hold, routed, sign-off extraction | no negative slack | setup +0.014 ns, hold +0.060 ns, both modes | lane 6, `signoff run` |
| top setup and hold after global route | no negative slack | setup -0.018 ns at one port-budget endpoint (slow corner, flow's estimate); hold +0.053 ns after the tree | top 7 |
| frame of 256 pixels by 64 elements | at most 34,000 cycles | 33,418 cycles | bench `test=workload` |
| lane throughput at CONTEXTS 12, 16, 24 | 8 x max(C, 13) / C cycles a delay | 8.67, 8.00, 8.00 | `scripts/run_lane_tb.sh` |
| delay accuracy, workload | stated in doc/plan.rst | largest 0.633 sample from the exact minimum | `model/accuracy.py` |
| insertion inside a lane | 3.5 ns | 2.042 ns, signed-off lane in the top | `scripts/clock_insertion.sh`, top 7 |
| insertion from `clk` and skew across both levels | 6.0 ns, 0.7 ns | 4.982 ns; skew 1.270 ns, **missed** (spread inside the core and AXI register trees, 0.90 and 0.96 ns) | `scripts/clock_insertion.sh`, top 7 |
| flat timing, both levels, both modes | no negative slack | setup **-0.071 ns** (one endpoint); hold **-0.232 ns** at the fast corner and -0.108 ns at the slow, on 8 element-table scan-data paths | `scripts/flat_timing.sh`, top 7 |
| lane slew, load | Liberty's limits | within them | lane 6, `signoff run` |
| IR drop, top plus lane | 3% (2.0% top, 1.0% lane) | 0.591% VPWR, 0.588% VGND (top 0.57%, lane 0.02%) at an assumed activity of 0.2 | `scripts/ir_drop.sh`, top 7 after global route with the signed-off lane |
| lane IR drop at its workload | 1.0% | passes (power 54.9 mW) | lane 6, `signoff run` |
| lane utilization | starts at 50% | 50.0% placed, 54.7% routed with taps | lane 3, `scripts/ir_drop.sh` |
| die aspect | about 1.4:1 | 2,173.50 x 2,864.16 um, 1.32:1, after the column strips were widened to 200 um for routing | top 7 |
| channels between lanes | at most 30 um | 29.92 um | top 7, `make check-top` |
| pin edges, macro orientation, layers | as planned | 42 of 42 floorplan checks | top 7, `make check-top` |
| scan chains, balanced within 10% | 4 per lane, 4 at the top | lane 1,233 to 1,234 flops, top 952 to 953 | lane 5, top 7 |
| scan shift through every chain | each chain's length as traced | passes: routed lane as signed off (lane 6); top of run top 5 after global route with the four routed lanes (20 chains) | `scripts/scan_shift.sh` |
| no control output unknown after reset | four-state RTL simulation | passes | `scripts/xprop.sh` |
| lane DRC, LVS, antennas | clean | clean | lane 6, `signoff run` |
| global-route overflow | none | lane 0, top 0 | lane 5, top 7 |
| synthesized cells | lane 54,000, top 39,000 at most | lane 44,528, top 19,674 | lane 3, top 4 |
| coverage, lines and branches | 90% | top 99.7% and 98.7%, lane 100% and 98.8% | `make test` on 1aeb243 |
| mutants caught, all and control | 85% and 70% | top 93.3% and 85%, lane 100% and 100% | `make test` on 1aeb243 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model and its cases, the RTL of both
levels (frozen), the top-level testbench (eleven runs), the lane's own
testbench at three sizes, constraints for the `func` and `shift` modes, the
flow of both levels from synthesis to GDS, the lane's routed layout and GDS,
and the project's own checks: flat timing, clock insertion and skew, scan
shift, four-state simulation and the IR-drop sum.

Open, each with its figure in `signoff/pending` or above:

- The top's routed database. With 140 um column strips the detailed route
  had not converged after seven iterations (7,015 violations, run top 5); a
  region that held the register file in the north strip made the wires 54%
  longer (top 6); with 200 um strips the detailed route reached no violations
  in 14 iterations (top 7), and its antenna rounds (484 nets, then 63) each
  route the changed areas again for about half an hour; the stage had not
  finished when this was written. Until the top is routed, its GDS, hand-off
  views and sign-off run, and flat timing, insertion, scan shift and the
  IR-drop sum on the routed top stay open (flat timing, insertion and the
  IR-drop sum ran on the top of run top 7 after global route, scan shift on
  that of run top 5).
- Clock skew across both levels (1.270 ns against 0.7 ns at the slow corner),
  the spread inside the tree builder's core and AXI register trees, and the
  hold misses it causes between element-table flops (-0.232 ns at the fast
  corner). Hold is repaired only on placement estimates so far.
- Sign-off of the top: only SIGNOFF PASS at every level counts. The flat
  timing, insertion and IR figures above use the signed-off lane (lane 6).

Five mutants of the top's draw survive. Analysis, not a run, suggests the
ports cannot show any of them. The zero test in the lane's sign stage
(rtl/tfm_lane_probe.sv:611) changes only where the less-than test already
decides. Two idle contexts that issue reads (rtl/tfm_lane_contexts.sv:52) and
a profile memory's port-0 select held active (rtl/tfm_profile_ram.sv:27) add
only SRAM reads whose data is discarded. A result-link credit reset to one
(rtl/tfm_column_stage.sv:53) gives a lane a credit that it never needs, since
the tile writer drains one result a cycle and no run filled a top result
buffer beyond two entries. That last point is measured, not proved.

Known weak points: the IR-drop sum assumes a switching activity of 0.2, since
no simulation activity is read into it; the lane's views for the top's clock
tree come from the lane after its tree, before routing; and the four-state
simulation misses a missing reset whose input is already 0 while the reset is
unknown (Icarus takes the else branch).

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
| `make signoff` | `make`, then `signoff run` on both levels and the project's own checks (hours) |
| `make place-lane cts-lane route-lane final-lane abstract-lane` | the lane stage by stage |
| `make place-top cts-top route-top final-top check-top` | the top stage by stage, with the lane's views |
| `scripts/flat_timing.sh`, `scripts/clock_insertion.sh` | flat timing and clock insertion across both levels |
| `LEVEL=tfm_lane ECO_STEP=setup openroad -exit flow/eco.tcl`, then `ECO_STEP=hold` | repair on a routed database (`9_route.odb` to `9_eco.odb`); run so far only on copies of the routed lane, and not yet a make stage |
| `scripts/scan_shift.sh`, `scripts/xprop.sh`, `scripts/ir_drop.sh` | scan shift, four-state simulation, IR-drop sum |
| `scripts/run_bench.sh`, `scripts/run_lane_tb.sh` | the top-level testbench, the lane testbench at three sizes |
| `python3 model/gen_cases.py` | writes the testbench's cases in `tests/cases/` |

Build results go to `build/`. Documents: [plan](doc/plan.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst).
