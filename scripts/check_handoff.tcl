set part $::env(HANDOFF_PART)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_OUT)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc write_rows {file rows} {
    set channel [open $file w]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
}

proc physical_master {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# edge and layers of each pin by the floorplan
proc pin_plan {name} {
    switch -glob -- $name {
        dec_* { return {north {M5 M7}} }
        ren_* { return {south {M5 M7}} }
        ret_* - rdr_* { return {east M6} }
        VDD - VSS { return {supply {M8 M9}} }
        default { return {west M6} }
    }
}

proc read_kit_libraries {} {
    foreach library $::env(HANDOFF_LIBS) {
        read_liberty $library
    }
}

switch $part {
    layout {
        # abstract
        read_lef $::env(HANDOFF_TECH_LEF)
        read_lef $views/garda_ren.lef
        set db [ord::get_db]
        set master [$db findMaster garda_ren]
        if {$master eq "NULL"} {
            fail "garda_ren.lef holds no macro garda_ren"
            exit 1
        }
        if {[$master getType] ne "BLOCK"} {
            fail "garda_ren.lef: class [$master getType], not BLOCK"
        }
        set dbu [[$db getTech] getDbUnitsPerMicron]
        set width [$master getWidth]
        set height [$master getHeight]
        set lef_pins {}
        set edge_layers {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            lassign [pin_plan $name] edge layers
            set found_layers {}
            set found_edges {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    lappend found_layers $layer
                    if {[$box xMin] <= 0} { lappend found_edges west }
                    if {[$box xMax] >= $width} { lappend found_edges east }
                    if {[$box yMin] <= 0} { lappend found_edges south }
                    if {[$box yMax] >= $height} { lappend found_edges north }
                    if {$edge ne "supply"} {
                        dict lappend edge_layers $edge $layer
                    }
                }
            }
            set found_layers [lsort -unique $found_layers]
            set found_edges [lsort -unique $found_edges]
            if {$edge eq "supply"} {
                set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
                if {[$mterm getSigType] ne $use} {
                    fail "LEF pin $name is [$mterm getSigType], not $use"
                }
                if {$found_layers ne $layers} {
                    fail "LEF pin $name lies on [join $found_layers {, }], not on M8 and M9"
                }
                continue
            }
            dict set lef_pins $name [$mterm getIoType]
            set stray {}
            foreach layer $found_layers {
                if {$layer ni $layers} {
                    lappend stray $layer
                }
            }
            if {![llength $found_layers] || [llength $stray]} {
                fail "LEF pin $name lies on [join $found_layers {, }], where the plan has [join $layers { or }]"
            }
            if {$found_edges ne [list $edge]} {
                fail "LEF pin $name touches [expr {[llength $found_edges] ? [join $found_edges { and }] : {no edge}}],\
                    where the plan has the $edge edge"
            }
        }
        foreach edge {north south} {
            if {[lsort -unique [dict get $edge_layers $edge]] ne {M5 M7}} {
                fail "LEF pins of the $edge edge use [join [lsort -unique [dict get $edge_layers $edge]] {, }], not M5 and M7"
            }
        }

        # obstructions over the signal layers, none on the supply layers
        set covered {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0} + $area]
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / (double($width) * $height) : 0}]
            if {$share < 0.95} {
                fail [format "LEF obstruction on %s covers %.1f%% of the block" $layer [expr {100 * $share}]]
            }
        }
        foreach layer [dict keys $covered] {
            if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
                fail "LEF has an obstruction on $layer"
            }
        }

        # netlist without physical cells
        foreach lef $::env(HANDOFF_LEFS) {
            read_lef $lef
        }
        read_verilog $views/garda_ren.v
        link_design garda_ren
        set block [ord::get_db_block]
        set instances [llength [$block getInsts]]
        set physical 0
        foreach inst [$block getInsts] {
            incr physical [physical_master [$inst getMaster]]
        }
        if {$physical} {
            fail "garda_ren.v holds $physical fill, tap or decap cells"
        }
        set ports {}
        foreach bterm [$block getBTerms] {
            dict set ports [$bterm getName] [$bterm getIoType]
        }
        foreach name [dict keys $ports] {
            if {![dict exists $lef_pins $name]} {
                fail "port $name of garda_ren.v has no LEF pin"
            } elseif {[dict get $lef_pins $name] ne [dict get $ports $name]} {
                fail "port $name is [dict get $ports $name] in garda_ren.v and [dict get $lef_pins $name] in the LEF"
            }
        }
        foreach name [dict keys $lef_pins] {
            if {![dict exists $ports $name]} {
                fail "LEF pin $name is no port of garda_ren.v"
            }
        }
        write_rows $out/layout.tsv [list \
            [list width_um [expr {double($width) / $dbu}]] [list height_um [expr {double($height) / $dbu}]] \
            [list signal_pins [dict size $lef_pins]] [list instances $instances]]
    }

    physical {
        read_lef $::env(HANDOFF_TECH_LEF)
        foreach lef $::env(HANDOFF_LEFS) {
            read_lef $lef
        }
        read_verilog $views/garda_ren_physical.v
        link_design garda_ren
        set block [ord::get_db_block]
        set physical 0
        foreach inst [$block getInsts] {
            incr physical [physical_master [$inst getMaster]]
        }
        if {!$physical} {
            fail "garda_ren_physical.v holds no fill, tap or decap cell"
        }
        foreach name {VDD VSS} {
            if {[$block findBTerm $name] eq "NULL"} {
                fail "garda_ren_physical.v has no $name port"
            }
        }
        write_rows $out/physical.tsv [list [list instances [llength [$block getInsts]]] [list physical $physical]]
    }

    flat {
        # the block as signed off: every cell, the signoff extraction of this corner
        read_kit_libraries
        read_verilog $views/garda_ren.v
        link_design garda_ren
        set ::clock_tree_built 1
        # The extraction comes first, since the SDC's port budgets take their reference register from the clock
        # arrivals as timed when it is read.
        read_spef $views/garda_ren_$corner.spef
        report_parasitic_annotation
        # The constraints that the Liberty of this corner was written from: the committed ones with each input's
        # driver replaced by the edge that it gives, so that the clock and every input reach the block's pins at
        # one time and slew in both analyses. With the drivers, the clock pin's driver sees the routed net here
        # and a lumped pin capacitance in the model, which moved the clock at the pin by about 9 ps at SS.
        read_sdc $views/work/garda_ren_func_$corner.sdc

        # ports of the worst setup and hold paths from a link input to a flop
        set inputs [get_ports -filter "direction == input" {dec_* ren_ready ret_* rdr_*}]
        set macros [get_cells -filter "ref_name =~ fakeregfile_*" *]
        set registers [delete_from_list [all_registers -data_pins] [get_pins -of_objects $macros]]
        set rows {}
        foreach delay {max min} {
            set worst [lindex [find_timing_paths -from $inputs -to $registers -path_delay $delay] 0]
            if {$worst eq ""} {
                fail "$corner: no $delay path from a link input to a register"
                continue
            }
            # The Liberty's check at a port is its worst path to any endpoint, so the comparison takes that.
            set port [get_full_name [get_property $worst startpoint]]
            foreach transition {rise fall} {
                set end [lindex [find_timing_paths -${transition}_from [get_ports $port] -path_delay $delay] 0]
                if {$end eq ""} {
                    continue
                }
                set arrival [get_property [lindex [get_property $end points] 0] arrival]
                lappend rows [list $delay $transition $port [get_property $end slack] $arrival \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
        write_rows $out/flat_$corner.tsv $rows
    }

    model - shift {
        # the block as its Liberty, in a top of its own
        read_kit_libraries
        read_liberty $views/garda_ren_$corner.lib
        set netlist [open $views/garda_ren.v]
        set declarations {}
        while {[gets $netlist line] >= 0} {
            if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
                lappend declarations [list $direction [string trim $range] $name]
            } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
                break
            }
        }
        close $netlist
        set names [lmap declaration $declarations {lindex $declaration 2}]
        set context [open $out/garda_ren_context_$corner.v w]
        puts $context "module garda_ren_context ([join $names {, }]);"
        foreach declaration $declarations {
            lassign $declaration direction range name
            puts $context "  $direction $range $name;"
        }
        puts $context "  garda_ren block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
        puts $context "endmodule"
        close $context
        read_verilog $out/garda_ren_context_$corner.v
        link_design garda_ren_context
        # write_timing_model gives the supply ports as plain pins
        set pins 0
        foreach pin [get_pins block/*] {
            if {[get_property $pin lib_pin_name] ni {VDD VSS}} {
                incr pins
            }
        }
        set ports [llength [get_ports *]]
        if {$pins != $ports} {
            fail "$corner: the Liberty cell has $pins signal pins, the netlist $ports port bits"
        }
        set ::clock_tree_built 1

        if {$part eq "shift"} {
            read_sdc $views/garda_ren_scan_shift.sdc
            puts [format "scan shift %s: worst setup %.1f ps, hold %.1f ps" $corner \
                [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
            exit [expr {$failures > 0}]
        }
        read_sdc $views/work/garda_ren_func_$corner.sdc
        # The Liberty holds the block's own derates, so its instance is kept out of the SDC's.
        set_timing_derate -early -cell_delay 1.0 [get_cells block]
        set_timing_derate -late -cell_delay 1.0 [get_cells block]

        # Each port gets the arrival that the flat timing gave it, less what the port itself adds here (nothing
        # without a driver), so both analyses see one signal at the block's pin.
        set channel [open $out/flat_$corner.tsv]
        set rows {}
        foreach line [split [string trim [read $channel]] \n] {
            lassign [split $line \t] delay transition port flat_slack arrival endpoint
            set port_object [get_ports $port]
            set_input_delay -clock core_clk -$delay 0 $port_object
            set end [lindex [find_timing_paths -${transition}_from $port_object -path_delay $delay] 0]
            if {$end eq ""} {
                fail "$corner: the Liberty has no $delay check from $port ($transition)"
                continue
            }
            set driver [get_property [lindex [get_property $end points] 0] arrival]
            set_input_delay -clock core_clk -$delay [expr {$arrival - $driver}] $port_object
            set end [lindex [find_timing_paths -${transition}_from $port_object -path_delay $delay] 0]
            set slack [get_property $end slack]
            lappend rows [list $delay $transition $port $flat_slack $slack $endpoint]
        }
        close $channel
        write_rows $out/model_$corner.tsv $rows
    }
}
exit [expr {$failures > 0}]
