source [file join [file dirname [file normalize [info script]]] ../../flow/ewc_top.cfg.tcl]
set channel_limit 8.0
