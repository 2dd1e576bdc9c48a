set tx_clk_insertion 200.0
