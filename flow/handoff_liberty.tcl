set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set work $views/work
file mkdir $work

# libraries of this corner alone
# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output.
set kit_libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($kit_libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# functional constraints against the built tree, read once the signoff run's extraction is in, since their port
# budgets take their reference register from the clock arrivals as timed when they are read
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
read_sdc $::env(HANDOFF_SDC)

# write_timing_model leaves out set_timing_derate, so the delays are written out, scaled by the SDC's derates and
# read back as annotations. The register files carry their 10% on their own arcs. The timing checks stay the
# libraries' own, because the values that write_sdf gives them differ from those that the timer uses.
set nominal $work/garda_ren_${corner}_nominal.sdf
set derated $work/garda_ren_${corner}_derated.sdf
write_sdf -digits 4 $nominal
set input [open $nominal]
set output [open $derated w]
set factors {0.95 1.05}
set check_depth 0
while {[gets $input line] >= 0} {
  if {$check_depth || [regexp {^\s*\(TIMINGCHECK} $line]} {
    incr check_depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    continue
  }
  if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
    set factors [expr {[string match fakeregfile_* $cell_type] ? {0.90 1.10} : {0.95 1.05}}]
  }
  if {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line]} {
    lassign $factors early late
    set scaled ""
    set rest $line
    while {[regexp -indices {\(([-0-9.]+)::([-0-9.]+)\)} $rest whole low high]} {
      set low_value [string range $rest {*}$low]
      set high_value [string range $rest {*}$high]
      append scaled [string range $rest 0 [expr {[lindex $whole 0] - 1}]]
      append scaled [format "(%.4f::%.4f)" [expr {$low_value * $early}] [expr {$high_value * $late}]]
      set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
    }
    set line $scaled$rest
  }
  puts $output $line
}
close $input
close $output

# The reader matches few of the kit's conditional arcs, so each pin pair takes the least and the greatest of its
# conditions, as the timer does without annotation. read_sdf refuses -cond_use min_max through a quoting fault in
# its own argument check, so the command below it is called.
sta::read_sdf_file $derated "" [sta::cmd_scene] 0 0 min_max

write_timing_model -library_name garda_ren_$corner $views/garda_ren_$corner.lib
