# Scan flop replacement
source flow/common.tcl
read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable scan_en

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} { error "no port $scan_enable" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# Swap each flop for its scan twin under the same name
# dbInst swapMaster needs equal pin lists, so the twin is a new instance
# that takes over the flop's nets. SCD stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} { error "no scan twin for [$inst getName] ([$master getName])" }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$name: [$twin getName] has no pin $pin" }
        $iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
}

# Connect supplies of the new cells
connect_supplies
check_supplies

set out [open $reports_dir/4_scan.rpt w]
puts $out "scan flops $swapped"
close $out
puts "scan_replace: $swapped flops swapped for scan flops"

finish_stage 4_scan
