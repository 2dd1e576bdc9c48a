source [file join [file dirname [file normalize [info script]]] .. .. flow ewc_port.cfg.tcl]

# the partition must not route above M6, where the top crosses it
set signal_layers M2-M7
