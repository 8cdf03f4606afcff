# register file clocks beside the leaves of the core_clk register tree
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
# Each register file gets a buffer of its own, fed from the net above the nearest leaf, so it sits at the level of
# the flops there. Two clock pins of 25 fF on a leaf raised its slew to 188 ps at SS in the first pass.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set macros {}
foreach iterm $::macro_clock_pins {
  set inst [$iterm getInst]
  if {[lsearch -exact $macros $inst] < 0} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set pins {}
  foreach iterm $::macro_clock_pins {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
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
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$parent eq {}} {
    error "clock_post: no net above [$best getName]"
  }

  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  set step [expr {$x < $core_middle ? 1500 : -1500}]
  $buffer setLocation [expr {$x + $step}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "clock_post: [$inst getName] on [$buffer getName], fed from [$parent getName],\
        [format %.1f [expr {$best_distance / 1000.0}]] um from the nearest leaf"
}
global_connect
detailed_placement

# Port delays follow the tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
