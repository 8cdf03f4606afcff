set_units -time ps -capacitance fF

# clocks, both shifting at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# every port at 4.5 ns of its own clock, chain 7 on cfg_clk
set core_inputs [get_ports -filter "direction == input" {dec_* ren_* ret_* rdr_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {dec_* ren_* ret_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[7]}]
set register_outputs [get_ports {cfg_ack cfg_rdata* scan_out[7]}]
set_input_delay {*}$core_arrival -max 4500 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 4500 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$cfg_arrival -max 4500 $register_inputs
set_input_delay {*}$cfg_arrival -min 0 $register_inputs
set_output_delay {*}$cfg_arrival -max 4500 $register_outputs
set_output_delay {*}$cfg_arrival -min 0 $register_outputs

# scan enable
# scan_en is left free here, so that its paths to the scan flops and clock gates are timed. Those are on both
# clocks, so the pin has the budget against each, and each flop and gate is checked against its own clock.
set_input_delay {*}$core_arrival -max 4500 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_arrival -max 4500 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_arrival -min 0 -add_delay [get_ports scan_en]

# crossings between core_clk and cfg_clk
# Each core_clk to cfg_clk path ends in a two-flop synchronizer or in a flop that takes the held answer data after
# one, so 1176 ps, a functional core_clk period, bounds its delay.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so a hold check between their edges has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Each cfg_clk to core_clk path ends in a two-flop synchronizer or starts at request fields held behind one, so
# 1176 ps, a functional core_clk period, bounds its delay.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between their edges has no meaning.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Only scan_en drives the SE pins, and each flop and gate is checked against the pin's delay from its own clock.
# From the other clock, which is asynchronous, one shift period bounds the path. It replaces the 1176 ps bound
# above, which the 4.5 ns input delay alone would exceed.
set scan_enables {core_clk {} cfg_clk {}}
foreach pin [get_pins -hierarchical */SE] {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    dict lappend scan_enables [get_full_name [get_property $clock_pin clocks]] $pin
}
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [dict get $scan_enables core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [dict get $scan_enables cfg_clk]

# resets
# core_rst_n is asynchronous and drives only the clear and set pins of its synchronizer, so 1176 ps, a
# functional core_clk period, bounds it.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer releases core_rst_n on core_clk, so the pin needs no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asynchronous and drives only the clear and set pins of its two synchronizers, one on cfg_clk and one
# on core_clk for the core side of the register port. Each releases on its own clock, and the pin is held low for
# at least three cfg_clk cycles, so one cfg_clk period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Both synchronizers release cfg_rst_n on their clocks, so the pin needs no hold check.
set_false_path -hold -from [get_ports cfg_rst_n]
