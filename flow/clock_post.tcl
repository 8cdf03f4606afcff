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
