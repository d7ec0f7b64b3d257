# a budget on a port that the design does not have, which check-placed must reject
set_output_delay 1.0 -clock core_clk [get_ports stat_missing_port]
