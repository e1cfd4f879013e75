# Flow settings for both levels

# Level and folders
set level $::env(LEVEL)
set build_dir build/$level
set reports_dir $build_dir/reports
file mkdir $reports_dir
set stage_clock [clock milliseconds]

# Kit and platform
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
array set cell_lib [list \
    slow    $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast    $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set site unithd
set row_height 2.72
set site_width 0.46

# Cells with a fixed role
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set port_buffer sky130_fd_sc_hd__buf_4

# The kit has no endcap cell. A decap_3 closes each row end, as other sky130hd flows do.
set endcap_cell sky130_fd_sc_hd__decap_3

# Cells kept out of synthesis and repair
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Routing layers by level
set top_layer [dict get {tfm_lane met4 tfm met5} $level]
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Macros and views that each level reads beside the cells
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set extra_lefs {}
array set extra_libs {slow {} typical {} fast {}}

# Give the typical Liberty of an SRAM as a copy in build/kit without its pin transition limits.
# The 0.04 ns max_transition on address and mask pins stops repair_design (RSZ-0090),
# so the SDC sets a max transition in its place.
proc sram_liberty {name} {
    set source [glob $::sram_dir/lib/${name}_TT_*.lib]
    set copy build/kit/$name.lib
    file mkdir build/kit
    set in [open $source]
    set text [read $in]
    close $in
    regsub -all -line {^\s*max_transition\s*:\s*[0-9.eE+-]+\s*;\s*$\n} $text {} text
    set temporary $copy.[pid]
    set out [open $temporary w]
    puts -nonewline $out $text
    close $out
    file rename -force $temporary $copy
    return $copy
}

proc sram_lef {name} {
    return $::sram_dir/lef/$name.lef
}

# Read the kit and the level's extra LEFs
proc read_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::extra_lefs { read_lef $lef }
}

# Read Liberty for one corner, or for several as scenes of one session
proc read_libraries {{corners slow}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner $::cell_lib($corner)
            foreach lib $::extra_libs($corner) { read_liberty -corner $corner $lib }
        }
    } else {
        read_liberty $::cell_lib($corners)
        foreach lib $::extra_libs($corners) { read_liberty $lib }
    }
}

# Open a stage's database with its Liberty
proc open_stage {odb {corners slow}} {
    read_db $::build_dir/$odb
    read_libraries $corners
    set_dont_use $::dont_use
}

# Read an SDC and stop on any warning it raises
# A pattern that matches nothing is only a warning in OpenSTA, so sta_warn is
# raised to an error while the file is read.
proc read_constraints {sdc {mode flow}} {
    set ::mode $mode
    rename ::sta::sta_warn ::sta::sta_warn_quiet
    proc ::sta::sta_warn {id msg} { error "STA-$id $msg (in the SDC)" }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_quiet ::sta::sta_warn
    if {$failed} { error "$sdc: $message" }
    puts "read $sdc in mode $mode"
}

# Stop on unconstrained endpoints, missing port delays, unclocked registers and loops
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked logic"
    }
    puts "check_setup clean"
}

# Stop on any supply pin without a net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
    }
    puts "every supply pin connected"
}

# Stop on a macro that is not fixed, lies off the manufacturing grid or outside the core, or overlaps another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "macro $name is [$inst getPlacementStatus], not FIXED"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} { error "macro $name lies off the manufacturing grid" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    puts "[llength $macros] macros fixed and legal"
}

# Connect cell and macro supplies to VPWR and VGND
proc connect_supplies {} {
    add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}

# Use the platform's layer RC for placement parasitics
proc set_placement_rc {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal met1-$::top_layer -clock met3-$::top_layer
}

# Write the setup report of a placed or routed stage
proc report_stage_timing {stage} {
    set file $::reports_dir/${stage}_timing.rpt
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $file
    report_tns -digits 3 >> $file
    report_wns -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    puts [format "%s: worst setup slack %.3f ns, TNS %.3f ns" $stage \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# Save the stage's database and its run time
proc finish_stage {stage} {
    write_db $::build_dir/$stage.odb
    set seconds [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]
    set out [open $::reports_dir/$stage.time w]
    puts $out [format "%.1f" $seconds]
    close $out
    puts [format "%s done in %.1f s" $stage $seconds]
}
