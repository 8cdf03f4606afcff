# Puts an inverter ahead of scan_out[3], which scripts/scan_shift.py must fail:
#   CASE_IN=build/flow/results/asap7/garda_ren/base/3_place.odb CASE_OUT=build/cases/scan_inverted.odb \
#     openroad -exit -no_init tests/cases/scan_shift_inverted.tcl
#   scripts/scan_shift.py build/cases/scan_inverted.odb
read_db $::env(CASE_IN)
set block [ord::get_db_block]

set tail [[$block findBTerm {scan_out[3]}] getNet]
set driver ""
foreach iterm [$tail getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
if {$driver eq ""} {
    error "scan_out\[3\] has no driver"
}
set inner [odb::dbNet_create $block scan_out_3_uninverted]
$driver disconnect
$driver connect $inner
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_out_3_inverter]
[$inverter findITerm A] connect $inner
[$inverter findITerm Y] connect $tail
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
