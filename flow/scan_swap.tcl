# scan_replace crashes on this kit, so each plain flop is rebuilt by odb as its scan twin under
# the same name. The reset synchronizers' DFFASRHQNx1 has no twin and stays.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::env(FLOW_SCAN_MAP) $master_name]} {
        continue
    }
    set name [$inst getName]
    set twin [$db findMaster [dict get $::env(FLOW_SCAN_MAP) $master_name]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan_inst findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable

    # SI shares D until the chains are stitched by location after the first placement.
    if {[dict get $nets D] ne "NULL"} {
        [$scan_inst findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
