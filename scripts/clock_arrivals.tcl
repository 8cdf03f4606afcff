foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# constraints of the functional mode, without derating
set ::clock_tree_built [expr {!$::env(CLOCK_IDEAL)}]
read_sdc $::env(CLOCK_SDC)
unset_timing_derate

# parasitics
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics [file tail $::env(CLOCK_SPEF)]"
} else {
    # the flow's own estimate
    source $::env(FLOW_DIR)/layer_parasitics.tcl
    estimate_parasitics -placement
    puts "parasitics placement"
}

# clock sinks: edge-triggered register clock pins and the macros' clock pins
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend sinks [list registers $pin]
    }
}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $macro_masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} {
            lappend sinks [list macros $pin]
        }
    }
}

# driver of a sink's net, to tell a built tree from a bare clock net
proc tree_driven {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# earliest and latest arrival of the rising clock at a pin, in ps from the clock's edge
proc arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
                continue
            }
            if {$name ne [get_full_name $clock]} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            lappend found [expr {([$path arrival] - [$clock time $edge]) * 1e12}]
        }
        $paths finish
    }
    return $found
}

foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    foreach group {registers macros} {
        set times($clock_name,$group) {}
        set count($clock_name,$group) 0
    }
    set buffered($clock_name) 0
    set bare($clock_name) 0
}
foreach sink $sinks {
    lassign $sink group pin
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        puts "missing $group [get_full_name $pin] is reached by no clock"
        continue
    }
    foreach clock $clocks {
        set clock_name [get_full_name $clock]
        set found [arrivals $pin $clock]
        if {[llength $found] == 0} {
            puts "missing $group [get_full_name $pin] has no arrival of the rising $clock_name"
            continue
        }
        lappend times($clock_name,$group) {*}$found
        incr count($clock_name,$group)
        if {[tree_driven $pin]} {
            incr buffered($clock_name)
        } else {
            incr bare($clock_name)
        }
    }
}
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    puts "tree $clock_name buffered $buffered($clock_name) bare $bare($clock_name)"
    foreach group {registers macros} {
        set values $times($clock_name,$group)
        if {[llength $values] == 0} {
            puts "group $clock_name $group 0 - -"
            continue
        }
        puts [format "group %s %s %d %.1f %.1f" $clock_name $group $count($clock_name,$group) \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
