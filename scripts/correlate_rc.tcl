# the kit's timing groups on output ports, warned about once per cell
suppress_message STA 1212
foreach library $::env(CORRELATE_LIBS) {
    read_liberty $library
}
read_db $::env(CORRELATE_DB)
foreach file $::env(CORRELATE_RC) {
    source $file
}
set block [ord::get_db_block]
set part $::env(CORRELATE_PART)
set out $::env(CORRELATE_OUT)

if {$part eq "layers"} {
    # With merging off, each extracted segment lies on one layer. The SPEF's totals below show that this
    # extraction is the sign-off one.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CORRELATE_RULES) -max_res 0

    # Capacitance of each segment, coupling included, and its length on its layer. A segment's resistance
    # holds its wire and the vias that the extraction lumps into it, so a layer's resistance per length is
    # the slope of a least-squares line through its segments' resistance over their length.
    set dbu [$block getDbUnitsPerMicron]
    array set layer_cap {}
    array set layer_length {}
    array set fit {}
    array set net_cap {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set total 0.0
        set seen {}
        foreach segment [$net getRSegs] {
            set cap [$segment getCapacitance 0 1.0]
            set total [expr {$total + $cap}]
            set id [$segment getShapeId]
            set shape [$wire getShape $id]
            if {[$shape isVia]} {
                set layer via
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            set layer_cap($layer) [expr {[info exists layer_cap($layer)] ? $layer_cap($layer) + $cap : $cap}]
            if {$layer ne "via" && ![dict exists $seen $id]} {
                dict set seen $id 1
                set length [expr {abs([$shape getDX] - [$shape getDY]) / double($dbu)}]
                set res [expr {1e-3 * [$segment getResistance 0]}]
                if {![info exists fit($layer)]} {
                    set fit($layer) {0 0.0 0.0 0.0 0.0}
                }
                lassign $fit($layer) n sum_l sum_r sum_ll sum_lr
                set fit($layer) [list [incr n] [expr {$sum_l + $length}] [expr {$sum_r + $res}] \
                    [expr {$sum_ll + $length * $length}] [expr {$sum_lr + $length * $res}]]
                if {[info exists layer_length($layer)]} {
                    set length [expr {$layer_length($layer) + $length}]
                }
                set layer_length($layer) $length
            }
        }
        # Names are matched without escapes, because odb keeps them on brackets and the SPEF on dots too.
        set net_cap([string map {\\ {}} [$net getName]]) $total
    }

    # every net's total against the sign-off SPEF
    set spef [open $::env(CORRELATE_SPEF)]
    set scale ""
    set in_map 0
    array set mapped {}
    set compared 0
    set apart {}
    set spef_total 0.0
    while {[gets $spef line] >= 0} {
        if {[string index $line 0] ne "*"} {
            continue
        }
        set words [split $line]
        switch -- [lindex $words 0] {
            *C_UNIT {
                set unit [dict get {PF 1e3 FF 1.0 NF 1e6} [string toupper [lindex $words 2]]]
                set scale [expr {[lindex $words 1] * $unit}]
            }
            *NAME_MAP {
                set in_map 1
            }
            *D_NET {
                set in_map 0
                set name [lindex $words 1]
                if {[info exists mapped($name)]} {
                    set name $mapped($name)
                }
                set name [string map {\\ {}} $name]
                set cap [expr {[lindex $words 2] * $scale}]
                set spef_total [expr {$spef_total + $cap}]
                if {![info exists net_cap($name)]} {
                    lappend apart "$name (not extracted)"
                    continue
                }
                incr compared
                if {abs($net_cap($name) - $cap) > max(0.01, 0.01 * $cap)} {
                    lappend apart "$name ([format %.3f $net_cap($name)] fF, SPEF [format %.3f $cap])"
                }
            }
            default {
                if {$in_map && [llength $words] == 2} {
                    set mapped([lindex $words 0]) [lindex $words 1]
                } else {
                    set in_map 0
                }
            }
        }
    }
    close $spef
    set total [tcl::mathop::+ {*}[lmap name [array names net_cap] {set net_cap($name)}]]
    set table [open $out/spef_check.tsv w]
    puts $table "nets\t[array size net_cap]\ncompared\t$compared\napart\t[llength $apart]"
    puts $table "total\t$total\nspef_total\t$spef_total"
    foreach net [lrange $apart 0 9] {
        puts $table "example\t$net"
    }
    close $table

    # resistance in kohm/um, as set_layer_rc takes it, and per via in kohm
    set table [open $out/layers.tsv w]
    puts $table "layer\testimate\textracted\tlength\testimate_res\textracted_res"
    foreach layer [[ord::get_db_tech] getLayers] {
        set name [$layer getName]
        if {[$layer getRoutingLevel] == 0 || ![info exists layer_length($name)]} {
            continue
        }
        set estimate [expr {[est::layer_capacitance $layer [sta::cmd_scene]] * 1e9}]
        set resistance [expr {[est::layer_resistance $layer [sta::cmd_scene]] * 1e-9}]
        set extracted [expr {$layer_cap($name) / $layer_length($name)}]
        lassign $fit($name) n sum_l sum_r sum_ll sum_lr
        set spread [expr {$n * $sum_ll - $sum_l * $sum_l}]
        set extracted_res [expr {$spread > 0 ? ($n * $sum_lr - $sum_l * $sum_r) / $spread : 0.0}]
        puts $table [join [list $name $estimate $extracted $layer_length($name) $resistance $extracted_res] \t]
    }
    set length [tcl::mathop::+ {*}[lmap name [array names layer_length] {set layer_length($name)}]]
    set estimate [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
    puts $table [join [list wire $estimate [expr {$total / $length}] $length - -] \t]
    close $table

    exit
}

# endpoint slack at the slow corner
# Parasitics go in before the SDC, which picks its reference registers from the arrivals, and again after it,
# because its port loads reach a net's reduced model only then.
proc load_parasitics {} {
    if {$::part eq "estimate"} {
        estimate_parasitics -global_routing
    } else {
        read_spef $::env(CORRELATE_SPEF)
    }
}
load_parasitics
set ::clock_tree_built 1
source $::env(CORRELATE_SDC)
load_parasitics
set_cmd_units -time ps

set table [open $out/slack_$part.tsv w]
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        puts $table "[get_full_name $pin]\t$slack"
    }
}
close $table
report_worst_slack -max
report_tns
