source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set setup_corner slow
set hold_corner fast

# Both corners get the one extraction, because the platform has a single set of rules.
define_process_corner -ext_model_index 0 X
proc extract_and_report {stem} {
  global setup_corner hold_corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }

  # The timer keeps its own copy, and the database is written without extracted values.
  foreach net [[ord::get_db_block] getNets] {
    $net destroyParasitics
  }

  report_checks -path_delay max -scenes $setup_corner -fields {slew capacitance fanout} \
    > $::env(REPORTS_DIR)/$stem.rpt
  report_checks -path_delay min -scenes $hold_corner -fields {slew capacitance fanout} \
    >> $::env(REPORTS_DIR)/$stem.rpt
  # sta::max_fanout_violation_count crashes on this database (signal 11), so fanout is left out.
  puts [format "%s: setup %s wns %.2f tns %.2f, hold %s wns %.2f tns %.2f, slew %d cap %d" \
    $stem $setup_corner \
    [sta::worst_slack -max -corner $setup_corner] \
    [sta::total_negative_slack -max -corner $setup_corner] \
    $hold_corner \
    [sta::worst_slack -min -corner $hold_corner] \
    [sta::total_negative_slack -min -corner $hold_corner] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# pins, masters and places on every signal net, to find the nets the repair touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# timing before
log_cmd extract_and_report 5_4_eco_before

# repair
remove_fillers
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

log_cmd global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
# Setup repair follows the worst endpoint only, without the last pass over the other endpoints.
# On the 2,009 failing endpoints of r07 either took more than 3 s a move, hours in all.
repair_timing_helper -setup -repair_tns 0 -skip_last_gasp

# Cells that kept their master are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of touched nets
set after [net_pins $block]
set touched 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"
log_cmd global_route -end_incremental

# detailed routing
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on a pin without access point on a net that was not touched (DRT-1231).
# The wire of that net is removed and routing starts again.
proc route_eco {block route_args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {log_cmd detailed_route {*}$route_args} message]} {
      return
    }
    if {$attempt == 3 || ![regexp {No access point for (\S+)/([^/\s]+)} $message -> inst_name pin_name]} {
      error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco: no access point on $inst_name/$pin_name, routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
route_eco $block $route_args

if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
    repair_antennas
    route_eco $block $route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "eco: the router left $violations violations, see 5_4_eco_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb

# timing after
log_cmd extract_and_report 5_4_eco
file delete $::env(RESULTS_DIR)/5_4_eco_before.spef
