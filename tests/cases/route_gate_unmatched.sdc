# clocks alone, so that no output has a check, and a lane that the partition does not have
create_clock -name core_clk -period 709 [get_ports core_clk]
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_output_delay -clock tx_clk -max 100 [get_ports lane4_fwd_clk]
