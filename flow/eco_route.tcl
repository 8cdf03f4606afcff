source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repair.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# wires kept from the routed block
proc wire_lengths {block} {
  set lengths [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set lengths [$net getName] [list [$wire count] [$wire length]]
    }
  }
  return $lengths
}
set kept [wire_lengths $block]

# detailed routing
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on a pin without access point on a net that was not touched (DRT-1231). Called again in the
# same session after such a stop, it kept working on the stopped call's state: in run r41 each of three repair
# attempts ended at a fixed count of violations from about its 5th pass on, each pass taking about a second. So the
# stop ends the session. The cell is added to the list FLOW_ECO_ACCESS, and the next session (the make recipe
# starts one, at most six for a round) removes the wires of every net on the listed cells before it routes.
set access_file $::env(RESULTS_DIR)/$::env(FLOW_ECO_ACCESS)
if {[file exists $access_file]} {
  set stream [open $access_file]
  set access_cells [split [string trim [read $stream]] "\n"]
  close $stream
} else {
  set access_cells {}
}
foreach name $access_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name from $access_file"
  }
  puts "eco: routing the nets of $name again, since an earlier session found a pin of it without access point"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# The error's text names the pin only in the log, so the router's output is kept.
proc route_eco {block route_args access_file} {
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]
      && ![regexp {No access point for (\S+)/([^/\s]+)} $output -> inst_name pin_name]} {
    error $message
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name for the pin without access point"
  }
  set stream [open $access_file a]
  puts $stream [$inst getName]
  close $stream
  puts "eco: no access point on $inst_name/$pin_name, the next session routes the nets of [$inst getName] again"
  error $message
}
route_eco $block $route_args $access_file

if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
    repair_antennas
    route_eco $block $route_args $access_file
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

set rerouted 0
dict for {name length} $kept {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire count] [$wire length]] ne $length} {
    incr rerouted
  }
}
puts "eco: the router also changed the wires of $rerouted kept nets"

# fill
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
