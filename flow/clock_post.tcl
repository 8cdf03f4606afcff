# register file clocks on the nearest leaf of the core_clk register tree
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
  $iterm connect $best
  puts "clock_post: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
        [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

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
