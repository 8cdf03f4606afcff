# One round of repair on an extracted routed block: FLOW_ECO_DB and FLOW_ECO_SPEF name the block and its
# extraction, and FLOW_ECO_ROUND is 1 on the route stage's block and 2 on the first round's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ECO_DB) 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# clock gates
# The tree stage keeps every cell that drives a clock net from repair. Here the gates' enable and test enable pins
# take buffers (the scan_en port buffer and hold repair), which a kept load refuses (RSZ-3017), so the gates are
# released and the tree's buffers stay kept.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}

# routing shapes of a master, which its Vt flavours share
set footprints [dict create]
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {[dict exists $footprints $name]} {
    return [dict get $footprints $name]
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list {} [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set footprints $name [lsort $shapes]
  return [dict get $footprints $name]
}

proc place {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]
}

# cells and pins of each signal net
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [place $inst]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# parasitics
# Extraction rewrites the wires in an order that the router then reads as open pins, so the routed block is
# extracted in a session of its own (extract.tcl) and only the SPEF is read here. Nets that the repair changes
# get placement estimates: with global-route estimates the resizer routes the nets of every swapped cell again
# and removes their wires.
log_cmd remove_fillers
# The route stage leaves the tiles beside the maps full at its 25% track reserve, so the incremental route sent the
# repair's new nets up to 30 um around them (run r33, with slews near 970 ps after routing). The detailed router
# settles the few changed nets on the real tracks, so this route keeps no reserve.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/$::env(FLOW_ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# repair
set before [net_pins $block]
set places [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [place $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# scan enable port buffer
# buffer_ports skips scan_en, which the flow's constraints hold at 0, so the tree stage's repair leaves a buffer and
# scan flops on the pin itself. Scan shift times the pin, and signoff wants a buffer at every port that switches,
# so the first round gives the pin one of its own, inside the core edge next to it.
set dbu [$block getDbUnitsPerMicron]
set scan_term [$block findBTerm scan_en]
set scan_loads [get_pins -of_objects [get_nets [[$scan_term getNet] getName]] -filter "direction == input"]
if {[llength $scan_loads] > 1} {
  set core [$block getCoreArea]
  set pin_box [[lindex [$scan_term getBPins] 0] getBBox]
  set edge [expr {$dbu}]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $edge), [$core xMax] - $edge)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $edge), [$core yMax] - $edge)}]
  log_cmd insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $scan_loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name scan_en_port_buffer \
    -net_name scan_en_port_net
  puts "eco: scan_en buffered at the port for [llength $scan_loads] loads"
}

# Design rules are repaired to the libraries' limits without the flow's slew margin: the block is extracted here, and
# the second round repairs again on the first round's extraction. With the margin, the repair of run r41 buffered
# 37 long nets between the maps with BUFx12f and BUFx16f cells; without it, one net.
log_cmd repair_design -verbose

# Loads over the libraries' slew limit. repair_design buffers a net along its estimated
# tree, and so left the scan enable branch to clone_1_recover.walk_gate.gate at 514 ps on the extraction (run
# r33m): the clock tree stage's repair placed that copy of a clock gate 160 um from the rest of its branch, and the
# wire's own resistance makes the slew. It also left _144230_/A1 at 313 ps, which the second round's routing took
# to 332 ps (run r37). The loads of each such net share one buffer halfway along the straight line from the
# driver to their centre, moved out of any map that the point falls on, to its side that faces the core.
# The target is a design limit for the report alone. Ports are left out: the slew at an output port is the
# load's that the SDC states, not a pin of this block.
proc slew_loads {target} {
  set file $::env(REPORTS_DIR)/5_4_eco_slew.rpt
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators > $file
  # Lifted far above the libraries' 320 ps, the design limit leaves each pin its library's own again.
  set_max_transition 1e6 [current_design]
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  return [lsort -unique $pins]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set maps [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst getBBox
}]
set die_width [[$block getDieArea] xMax]
# Only loads over the libraries' 320 ps are buffered, for the same reason. At the margin's 272 ps, run r41 buffered
# the loads of 35 nets between the maps; at 320 ps, none.
set slew_target 320.0
set slew_violations [sta::max_slew_violation_count]
set loads [dict create]
foreach name [slew_loads $slew_target] {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || [$net getFirstOutput] eq "NULL"} {
    puts "eco: slew at $name left, since it is not a load with a driving cell"
    continue
  }
  dict lappend loads [$net getName] $pin
}
if {[sta::max_slew_violation_count] != $slew_violations} {
  error "eco: the slew report changed the slew violations from $slew_violations to [sta::max_slew_violation_count]"
}
set buffered 0
dict for {net_name pins} $loads {
  set driver [[$block findNet $net_name] getFirstOutput]
  lassign [center [$driver getInst]] x_from y_from
  set x_to 0
  set y_to 0
  foreach pin $pins {
    lassign [center [[sta::sta_to_db_pin $pin] getInst]] x y
    set x_to [expr {$x_to + $x / double([llength $pins])}]
    set y_to [expr {$y_to + $y / double([llength $pins])}]
  }
  set x [expr {($x_from + $x_to) / 2}]
  set y [expr {($y_from + $y_to) / 2}]
  set halo [expr {2 * $dbu}]
  foreach box $maps {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set x [expr {[$box xMin] + [$box xMax] < $die_width ? [$box xMax] + $halo : [$box xMin] - $halo}]
    }
  }
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  log_cmd insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
    -buffer_name eco$::env(FLOW_ECO_ROUND)_slew_$buffered -net_name eco$::env(FLOW_ECO_ROUND)_slew_net_$buffered
  puts [format "eco: %d loads of %s over %.0f ps buffered at (%.2f, %.2f) from %s" [llength $pins] $net_name \
    $slew_target $x $y [[$driver getInst] getName]]
  incr buffered
}

# Setup repair follows the worst endpoint only, without the last pass over the other endpoints. Over every
# failing endpoint it took about 4 s a move on the 411 endpoints of r33, an hour or more in all.
# It aims 15 ps above zero: the routed and extracted repair read 4.5 ps (r33) and 5.8 ps (r33m) below the
# repair's own estimate, from the new and changed nets' placement estimates. The hold repair keeps that setup
# margin on the paths that it slows.
set ::env(SETUP_SLACK_MARGIN) 15
repair_timing_helper -setup -repair_tns 0 -skip_last_gasp
# That pass ends with a swap to faster cells on every path under the margin, which left 24 of r33m's 228
# endpoints between 4 and 15 ps (run r35). Their repair one by one costs minutes when they are few, so a second
# pass takes every endpoint under the margin when at most 100 remain.
set under [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $::env(SETUP_SLACK_MARGIN)]]
puts "eco: $under endpoints under the setup margin after the first pass"
if {$under > 0 && $under <= 100} {
  repair_timing_helper -setup -repair_tns 100 -skip_last_gasp
}
# Hold is repaired last, so that faster cells from the setup repair are covered. The second round reads the
# extraction of the first, as signoff does, and repairs hold misses only: with the flow's 15 ps margin it would add
# buffers on every endpoint under it (the first round left hold at +9.5 ps on its extraction in run r36, and
# signoff read +14.2 ps on r33m's), and each new net costs setup in routing.
if {$::env(FLOW_ECO_ROUND) == 2} {
  set ::env(HOLD_SLACK_MARGIN) 0
}
source $::env(FLOW_DIR)/hold.tcl
hold_buffers_only repair_timing_helper -hold

# scan enable hold
# The flow's constraints hold scan_en low, so no repair before this one times its paths to the scan enable pins,
# which scan shift times from 0 ns against each clock. Run r42's signoff read 12 of them short at SS, by up to
# 20.4 ps, on scan flops of align.entry that the pin's port buffer drives itself. Here the pin is freed and
# given the minimum delay of 0 against each clock from the mean arrival at the registers, as the scan shift SDC
# gives it; the paths from the other clock stay false for hold, as in both SDCs. Its hold misses are repaired
# with the same margin, and the pin is held low again.
# Setup from the pin is left to scan shift, which gives it 4.5 ns against each clock of its 10 ns period. This
# session has only the functional mode's bounds, a period of core_clk into either clock, and on them run r44 read
# the paths from the pin up to 2.6 ns short before round 1 and 37.8 ps short into cfg.read_data[10] before round
# 2. The hold repair then refused to slow those paths: round 1 inserted no buffer (RSZ-0064) and round 2 left
# cfg.read_data[10] and [9] at -7.3 ps (RSZ-0066), which signoff failed in scan shift. In sessions on r44's blocks,
# with setup from the pin cut, the hold repair alone took the routed block before round 1 to +11.7 ps at FF with
# scan_en free (88 buffers), and with setup into the cfg_clk registers cut it mended the two pins of the block
# before round 2 with one buffer. No run has yet taken this step through a whole repair stage.
source /opt/signoff/sdc.tcl
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
puts [format "eco: hold with scan_en free %.2f ps at slow, %.2f ps at fast" \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
hold_buffers_only repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]

# Cells with their old place and routing shapes are locked, so that only new and resized cells move. A Vt swap
# keeps the shapes and stays put.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $places $name] && [dict get $places $name] eq [place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr free
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $places]}] new cells, $free cells to legalize"
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of changed nets
set after [net_pins $block]
set changed {}
set held {}
dict for {name terms} $after {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $net
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend held $net $wire
      break
    }
  }
}
puts "eco: [llength $changed] of [dict size $after] nets changed"

# Global routing removes the wire of every net it routes again, and a Vt swap marks each net of the cell. Nets
# with unchanged pins on a swapped cell keep their wire and guides by being detached while it runs.
set guides {}
foreach {net wire} $held {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $wire detach
}
set res_aware {}
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
log_cmd global_route -end_incremental {*}$res_aware
foreach {net wire} $held {
  $net clearGuides
}
foreach record $guides {
  lassign $record net layer via_layer x_min y_min x_max y_max congested jumper term
  set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}
foreach {net wire} $held {
  $wire attach $net
}

# detours of the changed nets: the half perimeter of the guides beyond that of the pins, in um
proc half_perimeter {boxes} {
  if {$boxes eq {}} {
    return 0
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [expr {$x_max - $x_min + $y_max - $y_min}]
}
set detours {}
foreach net $changed {
  set pins [lmap iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set guides [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  lappend detours [list [expr {([half_perimeter $guides] - [half_perimeter $pins]) / double($dbu)}] [$net getName]]
}
set far 0
set worst {0 none}
foreach detour $detours {
  if {[lindex $detour 0] >= 20} {
    incr far
  }
  if {[lindex $detour 0] > [lindex $worst 0]} {
    set worst $detour
  }
}
puts [format "eco: %d changed nets routed 20 um or more beyond their pins, the most %.1f um (%s)" $far {*}$worst]

# nets for the router
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco: [expr {[llength $held] / 2}] nets on swapped cells kept, $open nets to route"

log_cmd write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
