# Leaves the read clock of one register file open, as if it had not been hung back on the tree,
# which scripts/clock_report.py must fail:
#   CASE_IN=build/flow/results/asap7/garda_ren/base/4_cts.odb CASE_OUT=build/cases/clock_open_macro.odb \
#     openroad -exit -no_init tests/cases/clock_report_open_macro.tcl
#   scripts/clock_report.py build/cases/clock_open_macro.odb
read_db $::env(CASE_IN)
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    error "no register file"
}
puts "opening [$macro getName]/rclk"
[$macro findITerm rclk] disconnect
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
