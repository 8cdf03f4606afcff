# Cuts chain 5 at its 100th flop, whose scan input is left open, which scripts/scan_shift.py must fail:
#   CASE_IN=build/flow/results/asap7/garda_ren/base/3_place.odb CASE_OUT=build/cases/scan_cut.odb \
#     openroad -exit -no_init tests/cases/scan_shift_cut.tcl
#   scripts/scan_shift.py build/cases/scan_cut.odb
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# scan input fed by a net, through buffers
proc scan_input_on {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|HB)} $master]} {
            set found [scan_input_on [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set net [[$block findBTerm {scan_in[5]}] getNet]
for {set flop 1} {$flop <= 100} {incr flop} {
    set serial_in [scan_input_on $net]
    if {$serial_in eq ""} {
        error "chain 5 ends before flop $flop"
    }
    set net [[[$serial_in getInst] findITerm QN] getNet]
}
puts "cutting chain 5 at [[$serial_in getInst] getName]"
$serial_in disconnect
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
