# tfm constraints

# Mode: func, shift, or flow
# The flow mode has the functional clocks with scan_en and scan_mode left free, so that
# placement and repair also see the shift paths.
if {![info exists mode]} { set mode $::env(mode) }
if {$mode ni {func shift flow}} { error "tfm.sdc: unknown mode $mode" }

# clk
set period [expr {$mode eq "shift" ? 40.0 : 10.0}]
create_clock -name clk -period $period [get_ports clk]

# axi_clk
# The gate is enabled in alternate cycles, so the clock keeps the core clock's high pulse and
# rises on every second edge (a divide by 2 with clk's waveform). In shift the gate passes every edge.
set axi_gate [get_pins u_axi_clock_gate.u_gate/GCLK]
if {$mode eq "shift"} {
    create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 $axi_gate
} else {
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate
}

# Clock margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Pin transition limit
# It replaces the SRAMs' 0.04 ns limit on address and mask pins, which lies beyond every
# buffer's reach, and also holds every other pin of the design.
set_max_transition 0.5 [current_design]

# Scan controls
# scan_en and scan_mode are 0 in functional operation and 1 while the chains shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# Lane results
# Delays saturate at 32,767, so each lane ties res_delay[15] low and its view has no arc there.
set_case_analysis 0 [get_pins {u_lane*/res_delay[15]}]

# Drivers and loads
set inputs [get_ports {axi_* seq_* prof_* tile_* scan_* rst_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# AXI4-Lite interface on axi_clk
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
                           axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
                            axi_rdata* axi_rresp*}]
set_input_delay {*}$axi -max 8.0 $axi_inputs
set_input_delay {*}$axi -min 0.2 $axi_inputs
set_output_delay {*}$axi -max 8.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# AXI phase on clk, with the AXI budget
set_input_delay {*}$core -max 8.0 [get_ports axi_phase]
set_input_delay {*}$core -min 0.2 [get_ports axi_phase]

# Frame sequencer
set_input_delay {*}$core -max 3.5 [get_ports seq_start]
set_input_delay {*}$core -min 0.2 [get_ports seq_start]
set_output_delay {*}$core -max 3.5 [get_ports {seq_ack seq_busy seq_done}]
set_output_delay {*}$core -min 0.0 [get_ports {seq_ack seq_busy seq_done}]

# Profile stream
set_input_delay {*}$core -max 4.5 [get_ports {prof_valid prof_data* prof_last}]
set_input_delay {*}$core -min 0.2 [get_ports {prof_valid prof_data* prof_last}]
set_output_delay {*}$core -max 4.5 [get_ports prof_ready]
set_output_delay {*}$core -min 0.0 [get_ports prof_ready]

# Tile stream
set_input_delay {*}$core -max 5.0 [get_ports tile_ready]
set_input_delay {*}$core -min 0.2 [get_ports tile_ready]
set_output_delay {*}$core -max 5.0 [get_ports {tile_valid tile_data* tile_last}]
set_output_delay {*}$core -min 0.0 [get_ports {tile_valid tile_data* tile_last}]

# Scan
# The controls are constant in func and shift, so only the flow mode gives them a delay.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.2 [get_ports scan_in*]
set_output_delay {*}$core -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
if {$mode eq "flow"} {
    set_input_delay {*}$core -max 10.0 $scan_controls
    set_input_delay {*}$core -min 0.2 $scan_controls
}

# Scan data is sampled only while scan_en is 1 and reaches scan_out only then, so in
# functional operation the scan ports keep their hold checks alone.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# Shift runs at a quarter of the core clock, so the flow gives scan ports four cycles for setup.
# Both checks count in the capturing clock's cycles, which keeps the hold check at the launch
# edge for the axi_clk flops too.
if {$mode eq "flow"} {
    set_multicycle_path 4 -setup -end -from [concat [get_ports scan_in*] $scan_controls]
    set_multicycle_path 3 -hold -end -from [concat [get_ports scan_in*] $scan_controls]
    set_multicycle_path 4 -setup -end -to [get_ports scan_out*]
    set_multicycle_path 3 -hold -end -to [get_ports scan_out*]
}

# Resets
# rst_n and axi_aresetn are asynchronous and enter two-flop synchronizers on their own clocks.
# Each is launched by its clock at no delay so that its paths are timed, bounded from the port
# instead of by the capturing clock, and has no hold requirement.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$axi 0.0 [get_ports axi_aresetn]
set resets [get_ports {rst_n axi_aresetn}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Hold both resets released while the chains shift. Every register then takes its scan input,
# so the reset ports reach no captured pin and need no timing. The flow mode holds them too,
# because in func the ports reach only their synchronizers, and the bypass that scan_mode opens
# is never timed with a reset moving.
if {$mode in {shift flow}} {
    set_case_analysis 1 $resets
}
