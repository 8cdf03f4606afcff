# checkpoint 0 loses its VDD connection
set block [ord::get_db_block]
set checkpoints {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend checkpoints [$inst getName]
    }
}
[[$block findInst [lindex [lsort -dictionary $checkpoints] 0]] findITerm VDD] disconnect
