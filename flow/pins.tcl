set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# core_clk at the middle of the west edge, where its trunk starts
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name core_clk -layer M6 -location [list 0 $middle] -pin_size {0.2 0.032} -force_to_die_boundary

# edges by link, north and south on M5 and M7, east and west on M6
set_io_pin_constraint -pin_names [port_names dec_*] -region top:*
set_io_pin_constraint -pin_names [port_names ren_*] -region bottom:*
set_io_pin_constraint -pin_names [port_names {ret_* rdr_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {cfg_* scan_* core_rst_n}] -region left:*
