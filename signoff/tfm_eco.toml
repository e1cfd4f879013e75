# The top with the invalid-delay ECO in its lanes, judged on the patched copy of make eco-src
include = "signoff/tfm.limits.toml"
design = "build/eco/tfm.json"
patience = 3

[files]
synth = "build/tfm_eco/1_synth.v"
odb = "build/tfm_eco/10_final.odb"
gds = "build/tfm_eco/10_final.gds"

# The invalid delays of the workload run's misses frame, which the model's
# case file holds 16 of; the frame's goal comes with the limits
[[goal]]
figure = "bench_invalid_delays"
min = 16
max = 16

# The ECO starts from the routed top. Signoff has no item for the power grid,
# so its met4 and met5 straps are frozen as layers. Every signal net that the
# ECO reroutes on them and every start cell that it removes or moves must then
# be listed under except.
[frozen]
start = "build/tfm/10_final.odb"
keep = ["ports", "outline", "pins", "placement"]
layers = ["met4", "met5"]
except = []  # filled by the physical ECO with each changed cell and rerouted net on met4 and met5
reason = "the lanes take the invalid flag as an ECO, and the top keeps its outline, pins, grid and the placement of every cell"

# Modes, selected in the constraints by the variable mode; constraints/tfm_eco.sdc
# reads constraints/tfm.sdc and takes its case analysis off the lanes' res_delay[15]
[[mode]]
name = "func"
sdc = ["constraints/tfm_eco.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tfm_eco.sdc"]
vars = { mode = "shift" }

# Memories and the hardened lane
# The SRAMs' LEFs as the flow routed them, with a gate area on every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "tfm_lane"
lef = "build/tfm_lane_eco/views/tfm_lane.lef"
gds = "build/tfm_lane_eco/10_final.gds"
lib = { slow = "build/tfm_lane_eco/views/tfm_lane_slow.lib", typical = "build/tfm_lane_eco/views/tfm_lane_typical.lib", fast = "build/tfm_lane_eco/views/tfm_lane_fast.lib" }

# Reset ports
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "outside resets, synchronized on their own clocks for assertion and release"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after floorplan and placement"

# SRAM input pins whose Liberty limit of 0.04 ns no cell can drive
[[timing.macro_pin]]
name = ["u_profile_*.u_sram/addr0*", "u_profile_*.u_sram/addr1*", "u_profile_*.u_sram/wmask0*",
        "u_tile*.u_sram/addr0*", "u_tile*.u_sram/addr1*", "u_tile*.u_sram/wmask0*"]
reason = "the memories' Liberty sets 0.04 ns on address and mask pins, beyond every buffer of the kit; the SDC's 0.5 ns transition limit holds them"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the chain where it passes between clk flops and axi_clk flops"

# Response codes: the block answers OKAY (00) or SLVERR (10) only, as doc/interface.rst
# lists, so the low bit of each response is 0 by design.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only; EXOKAY and DECERR are never sent, so bit 0 is always 0"

# Scan data into the lanes' chains
# In functional operation scan_en is 0, so every scan flop in the lanes takes its functional
# input and the lane pins scan_in are not sampled; the chains shift only in shift mode,
# where scan_in is timed against clk (constraints/tfm.sdc). Inside the top the case
# analysis on scan_en hides the same paths; into the hardened lane it cannot.
[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan data is read only while scan_en is 1 (shift mode); in functional operation scan_en is 0 and the lanes' scan flops take their functional inputs"
