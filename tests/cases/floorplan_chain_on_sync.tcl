# Moves the answer synchronizer's first stage to the end of chain 7, which check_floorplan.py must fail:
#   CASE_IN=build/flow/results/asap7/garda_ren/base/3_place.odb CASE_OUT=build/cases/chain_on_sync.odb \
#     openroad -exit -no_init tests/cases/floorplan_chain_on_sync.tcl
#   openroad -python scripts/check_floorplan.py build/cases/chain_on_sync.odb \
#     --floorplan build/flow/results/asap7/garda_ren/base/2_1_floorplan.odb
read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc scan_input_on {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return ""
}

set first ""
foreach inst [$block getInsts] {
    if {[string match *answer_sync.first* [$inst getName]]} {
        set first $inst
    }
}
if {$first eq ""} {
    error "no answer synchronizer first stage"
}

# take the first stage out of its chain
set before [[$first findITerm SI] getNet]
set after [[$first findITerm QN] getNet]
set next [scan_input_on $after]
if {$next ne ""} {
    $next disconnect
    $next connect $before
}

# and hang it after the last flop of chain 7
set out [$block findBTerm {scan_out[7]}]
set tail [$out getNet]
$out disconnect
[$first findITerm SI] disconnect
[$first findITerm SI] connect $tail
$out connect $after
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
