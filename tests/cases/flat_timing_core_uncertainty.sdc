# the partition's own constraints with 300 ps more setup uncertainty on
# core_clk, which no layout of it meets
source [file join [file dirname [file normalize [info script]]] .. .. constraints ewc_port.sdc]
set_clock_uncertainty -setup 321.3 [get_clocks core_clk]
