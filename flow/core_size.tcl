source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# areas, flops at their scan twin's size
set scan_map $::env(FLOW_SCAN_MAP)
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set macro_heights {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_map [$master getName]]} {
        set master [$db findMaster [dict get $scan_map [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        dict lappend macro_heights [$master getName] [expr {double([$master getHeight]) / $dbu}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}

# core of the required aspect ratio at the target utilization
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]

# The south edge carries the ren_ bus on M5 and M7, two tracks apart on each.
set tech [$db getTech]
set edge_pins [dict create south 0 north 0]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match ren_* $name]} {
        dict incr edge_pins south
    } elseif {[string match dec_* $name]} {
        dict incr edge_pins north
    }
}
set pins_per_um 0.0
foreach layer {M5 M7} {
    set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
    set pins_per_um [expr {$pins_per_um + 1.0 / (2 * $pitch)}]
}
set corner_keepout 1.08
set pin_width [expr {[dict get $edge_pins south] / $pins_per_um + 2 * $corner_keepout}]
if {$pin_width > $width} {
    puts "core_size: the ren_ pins need [format %.1f $pin_width] um, wider than the 4:1 strip ([format %.1f $width] um)"
    set width $pin_width
}

# Width on the site and M5 grid, height on the row, M4 and M6 grid, so that macros put on a
# multiple of 2.16 um from the die origin land their pins on track.
set width_step 0.432
set height_step 4.32
set margin 2.16
set width [expr {ceil($width / $width_step) * $width_step}]
set height [expr {ceil($core_area / $width / $height_step) * $height_step}]

# Each macro column must fit with room for the input stage above and the output register below,
# otherwise the strip grows taller and the utilization drops.
set column 0.0
foreach {master heights} $macro_heights {
    foreach macro_height [lrange $heights 0 [expr {[llength $heights] / 2 - 1}]] {
        set column [expr {$column + ceil($macro_height / 2.16) * 2.16}]
    }
}
set end_room 20.0
if {$column + 2 * $end_room > $height} {
    puts "core_size: a core $height um tall cannot hold the macro column of $column um"
    set height [expr {ceil(($column + 2 * $end_room) / $height_step) * $height_step}]
}

set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
set out [open $::env(WORK_HOME)/core_size.mk w]
puts $out "export DIE_AREA = 0 0 [format %.3f $die_x] [format %.3f $die_y]"
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $width}]] [format %.3f [expr {$margin + $height}]]"
close $out

puts "core_size: $cell_count cells, [format %.1f $cell_area] um2 as scan netlist, [format %.1f $macro_area] um2 of macros"
puts "core_size: core [format %.3f $width] x [format %.3f $height] um, utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $width / $height}]]%"
puts "core_size: south edge [dict get $edge_pins south] pins need [format %.1f $pin_width] um at two tracks on M5 and M7, north [dict get $edge_pins north]"
puts "core_size: macro column [format %.1f $column] um"
