# Top macro views

# Lane abstract from the lane flow, or another folder given by LANE_VIEW_DIR
set lane_views [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/tfm_lane/views"}]
set profile_master sky130_sram_1kbyte_1rw1r_32x256_8
set tile_master sky130_sram_2kbyte_1rw1r_32x512_8
set lane_master tfm_lane

# Add the SRAMs and the lane to every stage's LEF and Liberty
# The SRAMs have a typical view only, so every corner reads it and the SDC derates it.
set extra_lefs [list [sram_lef $profile_master] [sram_lef $tile_master] $lane_views/tfm_lane.lef]
foreach corner {slow typical fast} {
    set extra_libs($corner) [list [sram_liberty $profile_master] [sram_liberty $tile_master] \
        $lane_views/tfm_lane_$corner.lib]
}

# Find a macro by its instance name in the flat netlist (u_lane0, u_profile_xz0.u_sram)
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "^(.*\\.)?[string map {. \\.} $name](\\..*)?\$" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "expected one macro named $name, found [llength $found]"
    }
    return [lindex $found 0]
}
