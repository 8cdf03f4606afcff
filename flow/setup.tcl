lassign $argv platform_dir kit_dont_use kit_hold_buffer output

proc lib_cells {path} {
    set channel [open $path]
    if {[file extension $path] eq ".gz"} {
        zlib push gunzip $channel
    }
    set cells [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $channel]]
    close $channel
    set names {}
    foreach {match name} $cells {
        lappend names $name
    }
    return $names
}

proc barred {cell patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $cell]} {
            return 1
        }
    }
    return 0
}

# Vt flavours, first one gives flops and clock buffers
set vt_tags {RVT R LVT L SLVT SL}
set cells {}
foreach {vt tag} $vt_tags {
    set libs [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
    if {[llength $libs] < 5} {
        error "kit has [llength $libs] slow libraries for $vt, expected 5"
    }
    foreach lib $libs {
        lappend cells {*}[lib_cells $lib]
    }
}

# don't-use list
# Yosys maps plain flops to DFFHQx4, which has no scan twin, so it is barred in every Vt.
set dont_use $kit_dont_use
foreach {vt tag} $vt_tags {
    set cell DFFHQx4_ASAP7_75t_$tag
    if {$cell ni $cells} {
        error "$cell not in the kit"
    }
    lappend dont_use $cell
}

# scan twins
set scan_map {}
foreach cell [lsort [lsearch -all -inline -glob $cells DFFHQNx*]] {
    regsub {^DFFHQN} $cell SDFH twin
    if {$twin ni $cells} {
        error "$cell has no scan twin $twin"
    }
    lappend scan_map $cell $twin
}

# clock-tree buffers
set clock_buffers {}
foreach size {4 8 12} {
    set cell BUFx${size}_ASAP7_75t_R
    if {$cell ni $cells || [barred $cell $dont_use]} {
        error "clock buffer $cell missing or barred by the kit"
    }
    lappend clock_buffers $cell
}

# hold buffers
set hold_buffers {}
foreach cell [list $kit_hold_buffer BUFx3_ASAP7_75t_R] {
    if {$cell ni $cells || [barred $cell $dont_use]} {
        error "hold buffer $cell missing or barred by the kit"
    }
    lappend hold_buffers $cell
}

# routing layers
set tech [open [lindex [glob $platform_dir/lef/asap7_tech_*.lef] 0]]
set routing_layers [regexp -all -inline {LAYER (M[0-9]+)\s+TYPE ROUTING} [read $tech]]
close $tech
foreach layer {M2 M5 M6 M7 M8 M9} {
    if {[lsearch $routing_layers $layer] < 0} {
        error "routing layer $layer not in the technology LEF"
    }
}

set out [open $output.tmp w]
puts $out "export ASAP7_USE_VT = [dict keys $vt_tags]"
puts $out "export FLOW_DONT_USE_CELLS = $dont_use"
puts $out "export FLOW_SCAN_MAP = $scan_map"
puts $out "export CTS_BUF_LIST = $clock_buffers"
puts $out "export FLOW_HOLD_BUFFERS = $hold_buffers"
close $out
file rename -force $output.tmp $output
