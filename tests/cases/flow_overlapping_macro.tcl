# history slot 0 moved onto checkpoint 4
set block [ord::get_db_block]
set checkpoints {}
set history {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend checkpoints [$inst getName] }
        fakeregfile_128x64 { lappend history [$inst getName] }
    }
}
set slot [$block findInst [lindex [lsort -dictionary $history] 0]]
lassign [[$block findInst [lindex [lsort -dictionary $checkpoints] 4]] getLocation] x y
$slot setPlacementStatus PLACED
$slot setLocation $x [expr {$y + [$block getDbUnitsPerMicron]}]
$slot setPlacementStatus FIRM
