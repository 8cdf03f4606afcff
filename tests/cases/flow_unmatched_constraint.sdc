source $::env(SDC_FILE)

# a budget on a port that the block does not have
set_output_delay -clock core_clk -max 470 [get_ports ren_ack]
