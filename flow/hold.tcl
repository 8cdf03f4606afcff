# Hold repair inserts only the hold buffers that flow/setup.tcl takes from the kit (FLOW_HOLD_BUFFERS).
# repair_timing has no option that names its hold buffer, so every other buffer and delay cell that the
# don't-use list leaves free is barred while the command runs, and freed again after it.
proc hold_buffers_only {args} {
  set barred {}
  set listed {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {![get_property $cell is_buffer]} {
      continue
    }
    if {$name in $::env(FLOW_HOLD_BUFFERS)} {
      lappend listed $name
      continue
    }
    set kit_barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set kit_barred 1
      }
    }
    if {!$kit_barred} {
      lappend barred $cell
    }
  }
  if {[llength $listed] == 0} {
    error "hold_buffers_only: no cell of FLOW_HOLD_BUFFERS ($::env(FLOW_HOLD_BUFFERS)) in the libraries"
  }

  set barred_names [lsort -unique [lmap cell $barred {get_name $cell}]]
  puts "hold_buffers_only: [lsort -unique $listed] free, [llength $barred_names] other buffers barred"
  set_dont_use $barred
  catch {uplevel 1 $args} message options
  unset_dont_use $barred
  return -options $options $message
}
