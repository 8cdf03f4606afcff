source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_CHECK_DB)
source $::env(FLOW_DIR)/layer_rc.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures {}
set sdc_file $::env(SDC_FILE)

# Cells that global placement adds meet the supplies only when the rules run again after detailed
# placement, so on a global placement the rules run here, ahead of any bad input.
if {[info exists ::env(FLOW_CHECK_GLOBAL)]} {
    global_connect
}

# A bad input from tests/cases either replaces the SDC or edits the database.
if {[info exists ::env(FLOW_CHECK_CASE)]} {
    if {[file extension $::env(FLOW_CHECK_CASE)] eq ".sdc"} {
        set sdc_file $::env(FLOW_CHECK_CASE)
    } else {
        source $::env(FLOW_CHECK_CASE)
    }
}

# constraints that match nothing
tee -variable sdc_log [list read_sdc $sdc_file]
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

# unconstrained endpoints and unclocked registers
tee -variable setup_log [list check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay]
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "timing set-up: $line"
    }
}

# check_setup misses an output whose delay was unset, so every output that logic drives, not
# a tie cell through buffers, must have a finite setup slack
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match TIE* $master]} {
                return 1
            }
            if {[regexp {^(BUF|INV)} $master]} {
                return [tied [[[$iterm getInst] findITerm A] getNet]]
            }
        }
    }
    return 0
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {($slack eq "INF" || $slack > 1e20) && $net ne "NULL" && ![tied $net]} {
        lappend failures "unconstrained output [get_full_name $port]"
    }
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height != 0} {
        lappend failures "macro $name is off the row grid"
    }
    foreach iterm [$inst getITerms] {
        set pin_box [$iterm getBBox]
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"
                && (([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_step != 0} {
            lappend failures "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
            break
        }
    }
    if {[$box xMin] < $core_middle} {
        if {[$inst getOrient] ne "MY" || [$box xMin] != [$core xMin]} {
            lappend failures "west macro $name is [$inst getOrient], not MY flush with the west core edge"
        }
    } elseif {[$inst getOrient] ne "R0" || [$box xMax] != [$core xMax]} {
        lappend failures "east macro $name is [$inst getOrient], not R0 flush with the east core edge"
    }
    foreach other $macros {
        if {$other ne $inst && [string compare $name [$other getName]] < 0} {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend failures "macro $name overlaps [$other getName]"
            }
        }
    }
}
if {[llength $macros] != 16} {
    lappend failures "[llength $macros] macros, expected 16"
}

# cells against macros and rows, once placed
# Global placement leaves cells off the rows and on their neighbours, so only a detailed placement
# is held to the rows, and the supply check then takes the grid alone.
set placed [expr {[llength [lsearch -all -inline -not [lmap inst [$block getInsts] {$inst isPlaced}] 1]] == 0}]
set legal [expr {$placed && ![info exists ::env(FLOW_CHECK_GLOBAL)]}]
if {$legal && [catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    set arguments [list -net $net]
    if {!$legal} {
        lappend arguments -floorplanning
    }
    if {[catch {check_power_grid {*}$arguments} message]} {
        lappend failures "supply $net: $message"
    }
}

foreach failure $failures {
    puts "FLOW CHECK FAILED $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "flow checks passed on $::env(FLOW_CHECK_DB)"
