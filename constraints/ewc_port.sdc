# mode
if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$SIGNOFF_MODE ni {func shift}} {
  error "ewc_port.sdc: unknown mode $SIGNOFF_MODE"
}
set shift [expr {$SIGNOFF_MODE eq "shift"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# test_mode and scan_en are static in both modes, so each mode holds them at its own value
set_case_analysis $shift [get_ports test_mode]
set_case_analysis $shift [get_ports scan_en]

set core_data_in [get_ports {link_valid link_data[*] link_sop link_eop link_bytes[*]
  acknak_valid acknak_nak acknak_seq[*]
  cfg_replay_timer[*] cfg_skp_interval[*] cfg_scramble stat_sel[*]}]
set core_requests [get_ports {cfg_req stat_req}]
set core_in [concat $core_data_in $core_requests]
set core_out [get_ports link_ready]
set tx_out [get_ports {cfg_ack stat_ack stat_data[*] stat_tx_reset}]
set lane_data [get_ports {lane*_data[*]}]
set fwd_clocks [get_ports {lane*_fwd_clk}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set resets [get_ports {core_rst_n tx_rst_n}]

# each clock gets a virtual twin for the port budgets until the tree is built, because synthesis counts a port
# delay on a real clock from the clock pin and so would give the ports the depth of the tree
proc make_clock {name period source} {
  upvar 1 tree_built tree_built
  create_clock -name $name -period $period $source
  if {!$tree_built} {
    create_clock -name ${name}_ports -period $period
  }
}

proc port_clock {name} {
  upvar 1 tree_built tree_built
  if {$tree_built} {
    return [at_mean_arrival $name]
  }
  return [list -clock ${name}_ports]
}

if {!$shift} {

  # core_clk
  make_clock core_clk 709 [get_ports core_clk]
  set_clock_uncertainty -setup 21.3 [get_clocks core_clk*]
  set_clock_uncertainty -hold 8 [get_clocks core_clk*]

  # tx_clk
  make_clock tx_clk 1000 [get_ports tx_clk]
  set_clock_uncertainty -setup 30 [get_clocks tx_clk*]
  set_clock_uncertainty -hold 8 [get_clocks tx_clk*]

  # forwarded clocks
  foreach lane {0 1 2 3} {
    create_generated_clock -name lane${lane}_fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert \
      [get_ports lane${lane}_fwd_clk]
    set_clock_uncertainty -setup 30 [get_clocks lane${lane}_fwd_clk]
    set_clock_uncertainty -hold 8 [get_clocks lane${lane}_fwd_clk]
  }

} else {

  # scan_clk, on its own pin for the tx tree and on core_clk for the core tree
  make_clock scan_clk 10000 [get_ports scan_clk]
  make_clock scan_clk_core 10000 [get_ports core_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the replay SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
if {![info exists abstract_view] || !$abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

if {!$shift} {

  # link, ack/nak and settings from the top's pipeline registers
  set outside [port_clock core_clk]
  set_input_delay {*}$outside -max 460 $core_in
  set_input_delay {*}$outside -min 0 $core_in
  set_output_delay {*}$outside -max 460 $core_out
  set_output_delay {*}$outside -min 0 $core_out

  # handshake answers to the top's synchronizers
  set outside [port_clock tx_clk]
  set_output_delay {*}$outside -max 650 $tx_out
  set_output_delay {*}$outside -min 0 $tx_out

  # lanes
  if {$tree_built} {
    foreach lane {0 1 2 3} {
      set data [get_ports lane${lane}_data[*]]
      set_output_delay -clock lane${lane}_fwd_clk -clock_fall -max -50 $data
      set_output_delay -clock lane${lane}_fwd_clk -clock_fall -min 50 $data
    }

    # lane data changes on the falling edge of its own forwarded clock, so setup and hold are both checked at
    # that edge, giving the window of plus and minus 50 ps around it
    set_multicycle_path 0 -setup -to $lane_data
    set_multicycle_path -1 -hold -to $lane_data
  } else {
    # ideal clocks leave out the delay that the forwarded clock cell matches to the register, so until the
    # tree is built the lane registers are held to the clock-to-output that the window allows
    set_output_delay {*}$outside -max 850 $lane_data
    set_output_delay {*}$outside -min 0 $lane_data
  }

  # scan ports in functional mode, against whichever clock the chain has; scan_en is held low, so no SI pin
  # decides a register's next state and no scan output is sampled, and their paths keep the bound that shift
  # mode gives them
  foreach clock {core_clk tx_clk} {
    set outside [port_clock $clock]
    set_input_delay {*}$outside -add_delay -max 355 $scan_in
    set_input_delay {*}$outside -add_delay -min 0 $scan_in
    set_output_delay {*}$outside -add_delay -max 355 $scan_out
    set_output_delay {*}$outside -add_delay -min 0 $scan_out
  }
  set_max_delay 2500 -ignore_clock_latency -from $scan_in
  set_max_delay 2500 -ignore_clock_latency -to $scan_out

  # core to tx: Gray pointers, the ack/nak toggle and the settings and counter handshakes cross on synchronizers,
  # so each path is bounded to the shorter period with no hold check
  set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk*] -to [get_clocks tx_clk]
  set_false_path -hold -from [get_clocks core_clk*] -to [get_clocks tx_clk]

  # tx to core: Gray pointer and handshake answers, bounded the same way
  set_max_delay 709 -ignore_clock_latency -from [get_clocks tx_clk*] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks tx_clk*] -to [get_clocks core_clk]

  # a port's input delay counts from the mean clock arrival, which -ignore_clock_latency leaves in the launch,
  # so the bounds from ports add that latency back and the pin keeps the share that its input delay leaves
  # a session with several corners names the one whose constraints these are
  set scene [expr {[info exists ::sdc_scene] ? $::sdc_scene : ""}]
  set core_latency [expr {$tree_built ? [mean_clock_arrival core_clk $scene] : 0}]
  set_max_delay [expr {709 + $core_latency}] -ignore_clock_latency -from $core_requests -to [get_clocks tx_clk]

  # the settings and the counter select are launched no later than their request and held until the
  # acknowledge, and the tx side takes them two tx edges after the request's first synchronizer stage, so
  # they get two tx periods less the partition's tx_clk skew limit (Partition port budgets, Held words)
  set held_words [get_ports {cfg_replay_timer[*] cfg_skp_interval[*] cfg_scramble stat_sel[*]}]
  set_max_delay [expr {1940 + $core_latency}] -ignore_clock_latency -from $held_words -to [get_clocks tx_clk]

} else {

  # shift: every other data port is held by the neighbouring blocks' scan registers
  set outside [port_clock scan_clk_core]
  set_input_delay {*}$outside -max 2500 [concat $core_data_in $scan_in]
  set_input_delay {*}$outside -min 0 [concat $core_data_in $scan_in]

  # the two requests reach only synchronizer first stages, so in shift they are asynchronous inputs with the
  # scan ports' bound
  set_max_delay 2500 -ignore_clock_latency -from $core_requests
  set_false_path -hold -from $core_requests
  set_output_delay {*}$outside -max 2500 [concat $core_out $scan_out]
  set_output_delay {*}$outside -min 0 [concat $core_out $scan_out]

  set outside [port_clock scan_clk]
  set_output_delay {*}$outside -max 2500 [concat $tx_out $lane_data $fwd_clocks]
  set_output_delay {*}$outside -min 0 [concat $tx_out $lane_data $fwd_clocks]

  # a synchronizer's first stage is on no chain and feeds only its second stage, which takes its scan input
  # while scan_en is high, so nothing that a first stage captures in shift is ever observed; its hold check is
  # dropped in this mode, where the hold buffers it asked for lengthened the functional crossings
  set_false_path -hold -to [get_cells {*meta$_DFF_P_}]

}

# resets are asynchronous at the pins and reach only the first stage of each reset synchronizer, so they are
# bounded to one core period and have no hold check
set_max_delay 709 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
