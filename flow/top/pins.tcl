# Top pin sides

# Place the clock at the middle of the north edge, and the other pins by side
proc place_top_pins {} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set middle [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / $::site_width) * $::site_width}]
    set north [expr {[$die yMax] / double($dbu)}]
    place_pin -pin_name clk -layer $::pin_layer_vertical -location [list $middle $north] \
        -pin_size {0.28 2.0} -force_to_die_boundary

    set north_names {}
    foreach port [get_ports {axi_* seq_* prof_* scan_* rst_n}] { lappend north_names [get_name $port] }
    set south_names {}
    foreach port [get_ports tile_*] { lappend south_names [get_name $port] }
    set_io_pin_constraint -pin_names $north_names -region top:*
    set_io_pin_constraint -pin_names $south_names -region bottom:*
    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical
    puts [format "pins: clk at x %.2f, %d north, %d south" $middle [llength $north_names] [llength $south_names]]
}
