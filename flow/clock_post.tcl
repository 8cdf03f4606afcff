# Port delays follow the tree's mean arrival, so the constraints are read again against the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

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

# nets from the one above a leaf up to the root
proc feeds_above {net} {
  set feeds {}
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return $feeds
    }
    set net [[$driver findITerm A] getNet]
    lappend feeds $net
  }
}

# register file clock pins
# Each clock pin gets a buffer of its own beside it, fed from above the nearest leaf. In run r16 one BUFx8 drove
# both clock pins of a register file, and these pins had clock slews up to 98 ps at TT against the limit of 60.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set clock_pins {}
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
  set feeds [feeds_above $best]
  if {[llength $feeds] == 0} {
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
  [$buffer findITerm A] connect [lindex $feeds 0]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # the data inputs that this clock pin times: r* on rclk, w* on wclk
  set inputs {}
  foreach data [$inst getITerms] {
    set data_name [[$data getMTerm] getName]
    if {[$data isInputSignal] && $data_name ne $pin && [string index $data_name 0] eq [string index $pin 0]
        && [$data getNet] ne "NULL"} {
      lappend inputs "[$inst getName]/$data_name"
    }
  }
  lappend clock_pins [dict create name [$inst getName]/$pin buffer $buffer feeds $feeds level 0 inputs $inputs \
    distance $best_distance]
}
global_connect
detailed_placement
estimate_parasitics -placement

proc input_slacks {inputs} {
  set hold inf
  set setup inf
  foreach name $inputs {
    set pin [get_pins $name]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

# useful skew at the register files
# The register files need 50 ps of hold at every corner, which in run r23 had its worst hold miss (-132 ps) at a checkpoint read enable.
# A clock pin moves up its tree one buffer level a round while its inputs miss hold and keep at least 100 ps of
# setup slack. A move that leaves setup below zero is taken back.
set level_cost 100
for {set round 1} {$round <= 4} {incr round} {
  set moved {}
  for {set index 0} {$index < [llength $clock_pins]} {incr index} {
    set clock_pin [lindex $clock_pins $index]
    lassign [input_slacks [dict get $clock_pin inputs]] hold setup
    set level [dict get $clock_pin level]
    if {$hold < $::env(HOLD_SLACK_MARGIN) && $setup > $level_cost && $level + 1 < [llength [dict get $clock_pin feeds]]} {
      incr level
      set input [[dict get $clock_pin buffer] findITerm A]
      $input disconnect
      $input connect [lindex [dict get $clock_pin feeds] $level]
      dict set clock_pin level $level
      lset clock_pins $index $clock_pin
      lappend moved $index
    }
  }
  if {[llength $moved] == 0} {
    break
  }
  estimate_parasitics -placement
  foreach index $moved {
    set clock_pin [lindex $clock_pins $index]
    lassign [input_slacks [dict get $clock_pin inputs]] hold setup
    if {$setup < 0} {
      set level [expr {[dict get $clock_pin level] - 1}]
      set input [[dict get $clock_pin buffer] findITerm A]
      $input disconnect
      $input connect [lindex [dict get $clock_pin feeds] $level]
      dict set clock_pin level $level
      dict set clock_pin feeds [lrange [dict get $clock_pin feeds] 0 $level]
      lset clock_pins $index $clock_pin
    }
  }
  estimate_parasitics -placement
  puts "clock_post: round $round moved [llength $moved] register file clock pins up the tree"
}

puts [format "%-44s %6s %10s %10s %10s" "register file clock pin" level "leaf um" "hold ps" "setup ps"]
foreach clock_pin $clock_pins {
  lassign [input_slacks [dict get $clock_pin inputs]] hold setup
  puts [format "%-44s %6d %10.1f %10.1f %10.1f" [dict get $clock_pin name] [dict get $clock_pin level] \
    [expr {[dict get $clock_pin distance] / 1000.0}] $hold $setup]
}

# The mean arrival moves with the register files, so the constraints are read once more before repair.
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
