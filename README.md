# kaifeng-tfm

kaifeng-tfm is the total-focusing-method delay generator of a 64-channel
phased-array flaw detector. For every pixel of a programmed grid and every
element of a wedge-coupled array, it finds the point on the wedge-to-part
interface where Snell's law holds, by bisection over a 256-sample interface
profile, and writes the two-leg travel time as a 16-bit delay in sample
periods. The block is built in sky130hd at 100 MHz: a top level `tfm` with
four instances of the hardened lane `tfm_lane`, four profile SRAMs and two
tile SRAMs.

<img src="runs/tfm_placed.png" width="300" alt="placed top level">

The design is placed at both levels and is **not signed off**. Clock trees,
routing, GDS and the sign-off runs come next.

## Targets and results

Figures come from the runs in [runs/runs.rst](runs/runs.rst) on commit
`d35a172` (RTL) and the flow of the commit that adds this table. Timing is at
ss_100C_1v60 with 0.3 ns uncertainty and 5% derate, after detailed placement
with ideal clocks, so it is an estimate until the clock trees and routing are
in.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock | 10 ns | lane WNS +0.336 ns, top WNS +0.523 ns | lane 3, top 3 |
| frame of 256 pixels by 64 elements | at most 34,000 cycles | 33,418 cycles | bench `test=workload` |
| lane throughput at CONTEXTS 12, 16, 24 | 8 x max(C, 13) / C cycles a delay | 8.67, 8.00, 8.00 | `scripts/run_lane_tb.sh` |
| delay accuracy, workload | stated in doc/plan.rst | largest 0.633 sample from the exact minimum | `model/accuracy.py` |
| die aspect | about 1.4:1 | 2,053.44 x 2,864.16 um, 1.39:1 | top 3 |
| lane utilization at placement start | 50% | 50.0% | lane 3 |
| channels between lanes | at most 30 um | 29.92 um | top 3 |
| pin edges, macro orientation, layers | as planned | 42 of 42 floorplan checks | top 3 |
| scan chains, balanced within 10% | 4 per lane, 4 at the top | 1,233 to 1,234 flops; 952 flops | lane 3, top 3 |
| synthesized cells | lane 54,000, top 39,000 at most | lane 44,528, top 19,663 | lane 3, top 3 |
| insertion delay and skew | 6.0 ns, 3.5 ns in a lane, 0.7 ns | not built yet | |
| hold at the fast corner | no violation | not run | |
| IR drop | 3% (2.0% top, 1.0% lane) | not run | |
| DRC, LVS, antennas | clean | not run | |
| coverage, lines and branches | 90% | top 99.7% and 98.7%, lane 100% and 98.8% | `make test` on c865f92 |
| mutants caught, all and control | 85% and 70% | top 93.3% and 85%, lane 100% and 100% | `make test` on c865f92 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model and its cases, the RTL of both
levels, the top-level testbench (eleven runs, all passing), the lane's own
testbench at three sizes, constraints for the `func` and `shift` modes, and
the flow of both levels through detailed placement with scan.

Open: clock trees, routing, GDS and the hand-off views; `signoff run` on the
full set of checks; the scan shift simulation, the four-state simulation,
flat timing across both levels, the insertion and skew script and the IR-drop
sum. `make signoff` does not exist yet.

Five mutants of the top's draw survive. Analysis, not a run, suggests the
ports cannot show any of them. The zero test in the lane's sign stage
(rtl/tfm_lane_probe.sv:611) changes only where the less-than test already
decides. Two idle contexts that issue reads (rtl/tfm_lane_contexts.sv:52) and
a profile memory's port-0 select held active (rtl/tfm_profile_ram.sv:27) add
only SRAM reads whose data is discarded. A result-link credit reset to one
(rtl/tfm_column_stage.sv:53) gives a lane a credit that it never needs, since
the tile writer drains one result a cycle and no run filled a top result
buffer beyond two entries. That last point is measured, not proved.

## Using the repository

You need the machine's EDA tools on PATH (Yosys with read_slang, OpenROAD,
Verilator, Python 3) and the sky130A kit with its SRAM macros in `$PDK_ROOT`.
The project's sign-off tool is `signoff`, installed on the machine; the
project configures it in `signoff/` and writes none of its checks. Run
`make setup` once on a new machine: the layout pictures need xvfb.

| command | what it does |
|---|---|
| `make test` | the test suite that CI runs (about 14 minutes on 15 cores) |
| `make place-lane abstract-lane` | the lane from synthesis to detailed placement, and its views |
| `make place-top check-top` | the top with the lane's views, and its floorplan check |
| `scripts/run_bench.sh` | the top-level testbench alone |
| `scripts/run_lane_tb.sh` | the lane testbench at CONTEXTS 12, 16 and 24 |
| `python3 model/gen_cases.py` | writes the testbench's cases in `tests/cases/` |

Build results go to `build/`. Documents: [plan](doc/plan.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst).
