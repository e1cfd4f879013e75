# Synthesis of one level
yosys -import
source flow/common.tcl

set top $level
set netlist $build_dir/1_synth.v
set slow_lib $cell_lib(slow)
set rtl_files $::env(RTL_FILES)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Read cells and macros as black boxes, then the RTL
puts "synth: reading [llength $rtl_files] RTL files for $top"
read_liberty -lib -ignore_miss_func $slow_lib
foreach lib $macro_libs { read_liberty -lib $lib }
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $blackboxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Map to generic gates, flat within the level
puts "synth: coarse and fine mapping"
synth -top $top -flatten -booth -noabc -latches error -extra-map $platform_dir/../common/lcu_kogge_stone.v
opt -purge

# Name each register bit after its RTL wire
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops without enable or scan, so that scan replacement meets only plain D flops
# Enable flops (edfxtp) would become sedfxtp, which is slower than a mux and sdfxtp.
puts "synth: flops and logic against [file tail $slow_lib]"
dfflibmap -liberty $slow_lib {*}$dont_use_args \
    -dont_use sky130_fd_sc_hd__edf* -dont_use sky130_fd_sc_hd__sedf* -dont_use sky130_fd_sc_hd__sdf*
opt
setundef -zero

# Map logic for delay at the clock period
# On the first lane RTL, ABC's default mapper (&nf) left the 16 x 23 bit products
# 3.5 ns over the period at the slow corner. The classic mapper with buffering
# and sizing came within 0.5 ns, for 1.35 times the cells at the same area.
set constraints $build_dir/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $out "set_load 0.005"
close $out
set abc_script "+strash;dch;map -a {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"
abc -script $abc_script -D 10000 -liberty $slow_lib {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge

# Tie constants and buffer feed-through wires
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $port_buffer A X

# Stop on latches other than the RTL's clock gate
set latches [tee -q -s result.string select -count \
    t:sky130_fd_sc_hd__dlx* t:sky130_fd_sc_hd__dlr* t:sky130_fd_sc_hd__dlclkp* {t:$_*DLATCH*}]
if {[lindex $latches 0] != 0} {
    error "synthesis left [lindex $latches 0] latches"
}
check -assert -mapped

# Count cells, with and without buffers and inverters
tee -q -o $reports_dir/1_synth_stat.txt stat -liberty $slow_lib
set total [lindex [tee -q -s result.string select -count t:sky130_fd_sc_hd__*] 0]
set buffers [lindex [tee -q -s result.string select -count \
    t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__inv_* t:sky130_fd_sc_hd__clkbuf_* t:sky130_fd_sc_hd__clkinv_*] 0]
set flops [lindex [tee -q -s result.string select -count t:sky130_fd_sc_hd__df*] 0]
set out [open $reports_dir/1_synth_cells.txt w]
puts $out "cells $total"
puts $out "cells_without_buffers [expr {$total - $buffers}]"
puts $out "flops $flops"
close $out
puts "synth: $total cells, [expr {$total - $buffers}] without buffers and inverters, $flops flops"

# Drop the parameters of black-box instances
# The hardened lane is linked by name, and OpenROAD cannot read a parameterized instance.
foreach module $blackboxes {
    setparam -unset CONTEXTS -unset WHEEL t:$module
}

write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist
set out [open $reports_dir/1_synth.time w]
puts $out [format "%.1f" [expr {([clock milliseconds] - $stage_clock) / 1000.0}]]
close $out
