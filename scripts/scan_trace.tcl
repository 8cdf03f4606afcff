read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# successors of a net on a scan path: scan inputs and output ports, through buffers and inverters
proc successors {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[successors $output [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 1
    }
}

set chains [open $::env(SCAN_CHAINS) w]
puts $chains "flops [dict size $scan_flops]"
set chained {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set inverters 0
    set end -
    while {1} {
        if {$net eq "NULL"} {
            puts $chains "problem $chain the output of [lindex $members end] is unconnected"
            break
        }
        set next [successors $net 0]
        if {[llength $next] == 0} {
            puts $chains "problem $chain net [$net getName] after [llength $members] flops reaches no scan input or port"
            break
        }
        if {[llength $next] > 1} {
            set names [lmap item $next {
                expr {[lindex $item 0] eq "port" ? [lindex $item 1] : "[[lindex $item 1] getName]/SI"}
            }]
            puts $chains "problem $chain net [$net getName] after [llength $members] flops forks to [join $names {, }]"
            break
        }
        lassign [lindex $next 0] kind target path_inversions
        incr inverters $path_inversions
        if {$kind eq "port"} {
            set end $target
            break
        }
        set name [$target getName]
        if {[dict exists $chained $name]} {
            puts $chains "problem $chain closes a loop at $name"
            break
        }
        dict set chained $name $chain
        lappend members $name
        set net [[$target findITerm QN] getNet]
    }
    set first [expr {[llength $members] ? [lindex $members 0] : "-"}]
    set last [expr {[llength $members] ? [lindex $members end] : "-"}]
    puts $chains "chain $chain length [llength $members] inverters $inverters end $end first $first last $last"
    foreach name $members {
        puts $chains "member $chain $name"
    }
}
foreach name [dict keys $scan_flops] {
    if {![dict exists $chained $name]} {
        puts $chains "loose $name"
    }
}
close $chains
