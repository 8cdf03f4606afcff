set corner $::env(HANDOFF_CORNER)
set kit_libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($kit_libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# the committed constraints, port drivers included, read once the extraction is in, since their port budgets take
# their reference register from the clock arrivals as timed when they are read
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_COMMITTED_SDC)

# The model is written without the drivers, whose delay it would count into its arcs, but at the edges that
# they give each input, clocks included.
set output [open $::env(HANDOFF_SLEWS) w]
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set slew [get_property $port slew_${side}_$edge]
      puts $output [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side $slew $name]
    }
  }
}
close $output
