# tfm_lane constraints

# Pick the mode: func, shift or flow
# The flow variant leaves scan_en and scan_mode free, so that placement, repair
# and the timing views see the shift paths as well as the functional ones.
if {![info exists mode]} {
    set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$mode ni {func shift flow}} { error "tfm_lane.sdc: unknown mode $mode" }
if {![info exists port_drivers]} { set port_drivers 1 }

# Clock
set period [dict get {func 10.0 flow 10.0 shift 40.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan control
if {$mode eq "func"} {
    # Functional operation holds both scan controls low.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
    # Scan shift holds both scan controls high.
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# Drivers and loads
# Timing views are written without drivers, since write_timing_model would count
# the driving cell into every arc of the view.
if {$port_drivers} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Job, result and settings links
set link_inputs [get_ports {job_valid job_px[*] job_pz[*] job_ex[*] job_ez[*] job_slot job_offset[*]
    res_credit cfg_s1[*] cfg_s2[*] cfg_s1sq[*] cfg_s2sq[*] rst_n}]
set_input_delay {*}$outside -max 6.0 $link_inputs
set_input_delay {*}$outside -min 0.2 $link_inputs
set link_outputs [get_ports {job_credit res_valid res_delay[*] res_slot res_offset[*]}]
set_output_delay {*}$outside -max 6.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Profile fetch
set fetch_outputs [get_ports {fetch_addr[*] fetch_read}]
set_output_delay {*}$outside -max 7.0 $fetch_outputs
set_output_delay {*}$outside -min 0.0 $fetch_outputs
set fetch_inputs [get_ports {fetch_xz[*] fetch_tangent[*]}]
set_input_delay {*}$outside -max 7.0 $fetch_inputs
set_input_delay {*}$outside -min 0.2 $fetch_inputs

# Scan
# Outside shift mode the chains only hold data. The scan inputs then get the
# link budget, since a false path would leave each chain's first SCD check
# unconstrained.
set scan_in_budget [expr {$mode eq "shift" ? 10.0 : 6.0}]
set scan_out_budget [expr {$mode eq "flow" ? 6.0 : 10.0}]
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.2 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
    # The scan controls are constant in every sign-off mode, so the flow variant
    # gives them the whole cycle.
    set_input_delay {*}$outside -max 0.0 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$outside -min 0.2 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "func"} {
    # The scan outputs carry data only in shift mode.
    set_false_path -to [get_ports {scan_out[*]}]
}
