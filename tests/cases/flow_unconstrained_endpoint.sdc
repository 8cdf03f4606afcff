source $::env(SDC_FILE)

# the south link's valid output left without a budget
unset_output_delay -clock core_clk [get_ports ren_valid]
