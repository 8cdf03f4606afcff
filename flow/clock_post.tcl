# leaves of the core_clk register tree
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk_regs [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}
if {[llength $leaves] == 0} {
  error "clock_post: no leaf net of core_clk found"
}

# register file clock pins
# Each clock pin gets a buffer of its own beside it, fed from the net above the nearest leaf, so that it sits at
# the level of the flops there. In run r16 one BUFx8 drove both clock pins of a register file, and these pins had
# clock slews up to 98 ps at TT against the limit of 60.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
foreach iterm $::macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent {}
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set parent [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  if {$parent eq {}} {
    error "clock_post: no net above [$best getName]"
  }

  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_$pin
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  set step [expr {$x < $core_middle ? 1500 : -1500}]
  $buffer setLocation [expr {$x + $step}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  puts "clock_post: [$inst getName]/$pin on [$buffer getName], fed from [$parent getName],\
        [format %.1f [expr {$best_distance / 1000.0}]] um from the nearest leaf"
}

# far registers
# Below a clock gate the builder drives the registers from its last branching buffers, which can sit 60 um away,
# and hangs outlying registers on a branch up to 170 um long. Their clock slew then reaches 70 to 170 ps at TT
# against signoff's 60, which no repair sees, because the flow times SS and FF against the Liberty limit of
# 320 ps. A register more than 55 um from the driver of its clock net moves to the nearest leaf of the same gate
# within that distance. The others are grouped by location, and each group gets a buffer at its centre, fed from
# the net above the leaf. A buffer hung below the leaf would add a stage to registers that already arrive late
# at the end of a long wire, and on r31's placement it set the worst hold and port skew. This runs before the
# port register step, which must see the leaves as they stay.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc clock_gate {net} {
  set driver [clock_driver $net]
  while {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [clock_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set far_reach [expr {55 * $scale}]
set leaf_iterms {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict lappend leaf_iterms [$iterm getNet] $iterm
  }
}
set clock_leaves {}
dict for {net iterms} $leaf_iterms {
  set driver [clock_driver $net]
  if {$driver ne {}} {
    lappend clock_leaves [list $net [clock_gate $net] {*}[$driver getLocation]]
  }
}

set far_moved 0
set far_buffers 0
foreach leaf $clock_leaves {
  lassign $leaf net gate driver_x driver_y
  set far {}
  foreach iterm [dict get $leaf_iterms $net] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $far_reach} {
      continue
    }
    set best {}
    set best_distance $far_reach
    foreach other $clock_leaves {
      lassign $other other_net other_gate other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_gate eq $gate && $other_distance <= $best_distance} {
        set best $other_net
        set best_distance $other_distance
      }
    }
    if {$best ne {}} {
      $iterm disconnect
      $iterm connect $best
      incr far_moved
      puts "clock_post: [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
    } else {
      lappend far [list $iterm $x $y $distance]
    }
  }

  set far [lsort -real -decreasing -index 3 $far]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $far_reach} {
        lappend group $iterm
        incr sum_x $x
        incr sum_y $y
      } else {
        lappend rest $sink
      }
    }
    set far $rest

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_far_$far_buffers]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block clknet_far_$far_buffers]
    $far_net setSigType CLOCK
    set feed $net
    set driver [clock_driver $net]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set feed [[$driver findITerm A] getNet]
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $far_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $far_net
    }
    incr far_buffers
    puts "clock_post: [llength $group] registers of [$net getName] on [$buffer getName]"
  }
}
puts "clock_post: $far_moved far registers moved to a nearer leaf, $far_buffers buffers for the others"

# clock gate balance
# The builder balances the clock gates against the ungated registers by its own delay estimate, which left most
# gated groups of r31's placement 25 to 52 ps ahead of the ungated registers at SS. A gate whose registers arrive
# on average more than 25 ps before the ungated registers' mean gets one BUFx12 ahead of its clock pin. This runs
# before the port register step, so that the port registers' mean is taken on the balanced tree.
proc register_gate {net} {
  set driver [clock_gate $net]
  if {$driver ne {} && [string match ICG* [[$driver getMaster] getName]]} {
    return $driver
  }
  return {}
}

set_propagated_clock [all_clocks]
set gate_lead_limit 25
set gate_buffers 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set gate_arrivals {}
  set free_arrivals {}
  set net_gates {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [get_full_name [get_property $pin clocks]] ne "core_clk"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $net_gates $net]} {
      dict set net_gates $net [register_gate $net]
    }
    set gate [dict get $net_gates $net]
    set arrival [get_property $pin arrival_max_rise]
    if {$gate eq {}} {
      lappend free_arrivals $arrival
    } else {
      dict lappend gate_arrivals $gate $arrival
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
  puts "clock_post: round $round, ungated registers' mean clock arrival [format %.1f $free_mean] ps"

  set inserted 0
  dict for {gate arrivals} $gate_arrivals {
    set lead [expr {$free_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$lead <= $gate_lead_limit} {
      continue
    }
    lassign [$gate getLocation] x y
    set clock_pin [get_pins "[$gate getName]/CLK"]
    if {[llength $clock_pin] != 1} {
      error "clock_post: no clock pin found on [$gate getName]"
    }
    set buffer [insert_buffer -load_pins $clock_pin \
                  -buffer_cell BUFx12_ASAP7_75t_R -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] \
                  -buffer_name clkbuf_gate_ -net_name clknet_gate_]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    incr inserted
    puts "clock_post: [$gate getName], [llength $arrivals] registers, [format %.1f $lead] ps early"
  }
  incr gate_buffers $inserted
  if {$inserted == 0} {
    break
  }
}
puts "clock_post: $gate_buffers buffers ahead of early clock gates"

# port register skew
# Port delays count from the mean clock arrival, and signoff holds every register on a port path within 5% of the
# period of that mean at every corner. Below a clock gate the tree builder balances coarsely, so whole branches of
# a gated tree can arrive early. Each leaf whose port registers arrive more than 25 ps before their mean at SS gets
# one buffer of the leaf's own size ahead of its registers, which delays them by about one stage. The mean moves
# with them, so it is taken again and the leaves left early are buffered in a further round.
set port_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(core_clk$|core_rst_n$|scan_|cfg_)} [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![regexp {^(scan_|cfg_)} [get_full_name $port]]} {
    lappend port_outputs $port
  }
}
set port_cells {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
               [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set_propagated_clock [all_clocks]
set port_lead_limit 25
set port_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set leaf_pins {}
  set leaf_arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [get_full_name [get_property $pin clocks]] ne "core_clk"} {
      continue
    }
    set net [$iterm getNet]
    dict lappend leaf_pins $net $pin
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      set arrival [get_property $pin arrival_max_rise]
      dict lappend leaf_arrivals $net $arrival
      lappend port_arrivals $arrival
    }
  }
  set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
  puts "clock_post: round $round, port registers' mean clock arrival [format %.1f $port_mean] ps"

  set inserted 0
  dict for {net arrivals} $leaf_arrivals {
    set lead [expr {$port_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$lead <= $port_lead_limit || $driver eq {} || ![string match BUF* [[$driver getMaster] getName]]
        || [string match clkbuf_port_* [$driver getName]]} {
      continue
    }
    set pins [dict get $leaf_pins $net]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $pins] / $scale}] \
                    [expr {double($sum_y) / [llength $pins] / $scale}]]
    set buffer [insert_buffer -load_pins $pins -buffer_cell [[$driver getMaster] getName] -location $location \
                  -buffer_name clkbuf_port_ -net_name clknet_port_]
    set output [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
    $output setSigType CLOCK
    incr inserted
    puts "clock_post: [llength $pins] registers of [$net getName], [format %.1f $lead] ps early, on [$output getName]"
  }
  incr port_buffers $inserted
  if {$inserted == 0} {
    break
  }
}
puts "clock_post: $port_buffers buffers for early port registers"

global_connect
detailed_placement

# clock tree cells stay as built
# The setup repair otherwise swaps tree buffers on launch clock paths to a faster Vt and clones gates, which moves
# whole gated branches. In run r43 it took the S1 registers' branch about 90 ps ahead of the ungated registers
# and left -91 ps on the paths into them.
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      [$iterm getInst] setDoNotTouch 1
      incr tree_cells
    }
  }
}
puts "clock_post: $tree_cells clock tree cells kept from repair"

# Port delays follow the tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_DIR)/hold.tcl
repair_timing_helper -setup
hold_buffers_only repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
