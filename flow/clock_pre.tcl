# scan enable tree
# Functional mode holds scan_en by case analysis, so repair skips its net. Lift it for this repair only.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# The tree builder would give the register files a macro tree of their own, clocked far from the flops.
# Their clock pins are taken off here and hung on the register tree's leaves in clock_post.tcl.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock_pre: [llength $::macro_clock_pins] register file clock pins taken off the clock net"
