set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by master, in the order of their index in the hierarchy
set checkpoints {}
set history {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend checkpoints [$inst getName] }
        fakeregfile_128x64 { lappend history [$inst getName] }
    }
}
set checkpoints [lsort -dictionary $checkpoints]
set history [lsort -dictionary $history]
if {[llength $checkpoints] != 10 || [llength $history] != 6} {
    error "macros: found [llength $checkpoints] checkpoint and [llength $history] history macros"
}

# Integer map snapshots and history slots 0 to 2 go west, the rest east, each column from
# north to south.
set columns [dict create \
    west [concat [lrange $checkpoints 0 4] [lrange $history 0 2]] \
    east [concat [lrange $checkpoints 5 9] [lrange $history 3 5]]]

# Macro origins sit on a 2.16 um grid from the die origin, a common multiple of the row
# height and the M4 pitch, so every pin lands on an M4 track.
set grid 2.16
set column_height 0.0
foreach name [dict get $columns west] {
    set master [[$block findInst $name] getMaster]
    set column_height [expr {$column_height + ceil(double([$master getHeight]) / $dbu / $grid) * $grid}]
}
set column_top [expr {floor(($core_top - ($core_top - $core_bottom - $column_height) / 2) / $grid) * $grid}]

# The west column is mirrored so that its pins, on the LEF's left edge, face the core.
foreach side {west east} {
    set top $column_top
    foreach name [dict get $columns $side] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set y [expr {floor(($top - $height) / $grid + 1e-6) * $grid}]
        if {$side eq "west"} {
            place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
        } else {
            place_macro -macro_name $name -location [list [expr {$core_right - $width}] $y] -orientation R0 -exact
        }
        $inst setPlacementStatus FIRM
        set top $y
    }
}
