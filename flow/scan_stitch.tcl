set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $::env(FLOW_SCAN_MAP)]

# driver of a net, through clock gates, buffers and inverters, up to a port
proc net_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by clock, with the first stages of synchronizers
set domain {}
set first_stage {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict lappend domain [net_root [[$inst findITerm CLK] getNet]] $inst
    }
}
foreach clock [dict keys $domain] {
    foreach inst [dict get $domain $clock] {
        set source [$block findInst [net_root [[$inst findITerm D] getNet]]]
        if {$source ne "NULL" && [[$source getMaster] getName] in $scan_masters
                && [net_root [[$source findITerm CLK] getNet]] ne $clock} {
            lappend first_stage $inst
        }
    }
}
foreach clock [dict keys $domain] {
    if {$clock ni {core_clk cfg_clk}} {
        error "scan_stitch: [llength [dict get $domain $clock]] scan flops clocked from '$clock'"
    }
}

# Chains 0 to 6 take core_clk flops in bands of equal count from north to south, chain 7 the
# cfg_clk flops. Each band is walked in rows 5.4 um tall, west to east and back.
proc snake {insts dbu} {
    set row_pitch [expr {round(5.4 * $dbu)}]
    set rows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend rows [expr {$y / $row_pitch}] [list $x $inst]
    }
    set order {}
    set reverse 0
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set flops [lsort -integer -index 0 [dict get $rows $row]]
        if {$reverse} {
            set flops [lreverse $flops]
        }
        foreach flop $flops {
            lappend order [lindex $flop 1]
        }
        set reverse [expr {!$reverse}]
    }
    return $order
}

set core_flops [lsort -integer -decreasing -index 0 [lmap inst [dict get $domain core_clk] {
    list [lindex [$inst getLocation] 1] $inst
}]]
set chains {}
set band [expr {int(ceil([llength $core_flops] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
    set members [lmap item [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]] {
        lindex $item 1
    }]
    lappend chains [snake $members $dbu]
}
lappend chains [snake [dict get $domain cfg_clk] $dbu]

# stitch, QN to SI, never ending on a synchronizer's first stage
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set order [lindex $chains $chain]
    for {set turn 0} {$turn < [llength $order] && [lindex $order end] in $first_stage} {incr turn} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $order {
        set serial_in [$inst findITerm SI]
        $serial_in disconnect
        $serial_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $previous
        }
    }

    # scan_out leaves its tie cell for the chain's last QN
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] {$iterm isOutputSignal}] 1]
        if {[llength $loads] == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    puts $report "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report
puts "scan_stitch: [llength [dict get $domain core_clk]] core_clk and [llength [dict get $domain cfg_clk]] cfg_clk flops in 8 chains, [llength $first_stage] synchronizer first stages"
