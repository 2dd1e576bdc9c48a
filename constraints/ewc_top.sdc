# mode
if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$SIGNOFF_MODE ni {func shift}} {
  error "ewc_top.sdc: unknown mode $SIGNOFF_MODE"
}
set shift [expr {$SIGNOFF_MODE eq "shift"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set ports {0 1 2 3 4 5 6 7}
set lanes {0 1 2 3}

# test_mode and scan_en are static in both modes, so each mode holds them at its own value
set_case_analysis $shift [get_ports test_mode]
set_case_analysis $shift [get_ports scan_en]

# in shift mode the partitions take scan_clk in place of tx_clk, so their tx clock pins are held
if {$shift} {
  set_case_analysis 0 [get_ports tx_clk*]
}

set xbar_in [get_ports {xbar*_valid xbar*_data[*] xbar*_sop xbar*_eop xbar*_bytes[*] xbar*_port[*]}]
set xbar_out [get_ports {xbar*_credit[*] xbar*_ready}]
set acknak_in [get_ports {acknak*_valid acknak*_nak acknak*_seq[*]}]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set phase_out [get_ports cfg_phase]
set lane_data [get_ports {phy*_lane*_data[*]}]
set resets [get_ports {core_rst_n cfg_rst_n tx_rst_n*}]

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

  # cfg_clk is defined on the buffer after the divider register, because a generated clock on the
  # register's own output stops the tree builder
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_cfg_clk_div.u_buffer/Y]
  if {!$tree_built} {
    create_clock -name cfg_clk_ports -period 1418
  }
  set_clock_uncertainty -setup 42.6 [get_clocks cfg_clk*]
  set_clock_uncertainty -hold 8 [get_clocks cfg_clk*]

  # tx_clk0 to tx_clk7
  foreach p $ports {
    make_clock tx_clk$p 1000 [get_ports tx_clk$p]
  }
  set_clock_uncertainty -setup 30 [get_clocks tx_clk*]
  set_clock_uncertainty -hold 8 [get_clocks tx_clk*]

  # forwarded clocks
  foreach p $ports {
    foreach lane $lanes {
      create_generated_clock -name phy${p}_lane${lane}_fwd_clk -source [get_ports tx_clk$p] -divide_by 1 -invert \
        [get_ports phy${p}_lane${lane}_fwd_clk]
    }
  }
  set_clock_uncertainty -setup 30 [get_clocks phy*_fwd_clk]
  set_clock_uncertainty -hold 8 [get_clocks phy*_fwd_clk]

} else {

  # scan_clk
  make_clock scan_clk 10000 [get_ports scan_clk]

  # forwarded clocks, which carry scan_clk inverted in shift mode
  foreach p $ports {
    foreach lane $lanes {
      create_generated_clock -name scan_clk_phy${p}_lane${lane}_fwd -source [get_ports scan_clk] -divide_by 1 -invert \
        [get_ports phy${p}_lane${lane}_fwd_clk]
    }
  }
  set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the cell buffer SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
if {![info exists abstract_view] || !$abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

if {!$shift} {

  # crossbar ingress and credits
  set outside [port_clock core_clk]
  set_input_delay {*}$outside -max 390 $xbar_in
  set_input_delay {*}$outside -min 0 $xbar_in
  set_output_delay {*}$outside -max 355 $xbar_out
  set_output_delay {*}$outside -min 0 $xbar_out

  # ack/nak
  set_input_delay {*}$outside -max 285 $acknak_in
  set_input_delay {*}$outside -min 0 $acknak_in

  # cfg phase
  set_output_delay {*}$outside -max 355 $phase_out
  set_output_delay {*}$outside -min 0 $phase_out

  # scan ports in functional mode, where scan_en is held low, so that no SI pin decides a register's next state
  # and no scan output is sampled; their paths keep the bound that shift mode gives them
  set_input_delay {*}$outside -max 355 [get_ports scan_in[*]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
  set_output_delay {*}$outside -max 355 [get_ports scan_out[*]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
  set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_in[*]]
  set_max_delay 2500 -ignore_clock_latency -to [get_ports scan_out[*]]

  # axi4-lite
  set outside [port_clock cfg_clk]
  set_input_delay {*}$outside -max 640 $axi_in
  set_input_delay {*}$outside -min 0 $axi_in
  set_output_delay {*}$outside -max 640 $axi_out
  set_output_delay {*}$outside -min 0 $axi_out

  # cfg_run loads only while cfg_phase is high or while the divider's reset holds the next cycle's phase low, so
  # it changes at core_clk edges that are cfg_clk edges or at least two core periods before the next cfg_clk edge,
  # and its paths into the cfg_clk domain and to the AXI4-Lite outputs have a whole cfg_clk period
  set cfg_run [get_cells u_cfg_reset.cfg_run*]
  set_multicycle_path 2 -setup -start -from $cfg_run -to [get_clocks cfg_clk*]
  set_multicycle_path 1 -hold -start -from $cfg_run -to [get_clocks cfg_clk*]

  # lanes
  if {$tree_built} {
    foreach p $ports {
      foreach lane $lanes {
        set data [get_ports phy${p}_lane${lane}_data[*]]
        set_output_delay -clock phy${p}_lane${lane}_fwd_clk -clock_fall -max -50 $data
        set_output_delay -clock phy${p}_lane${lane}_fwd_clk -clock_fall -min 50 $data
      }
    }

    # lane data changes on the falling edge of its own forwarded clock, so setup and hold are both checked at
    # that edge, giving the window of plus and minus 50 ps around it
    set_multicycle_path 0 -setup -to $lane_data
    set_multicycle_path -1 -hold -to $lane_data
  } else {
    # ideal clocks leave out the delay that the forwarded clock cell matches to the register, so until the
    # tree is built each lane is held to the partition's own clock-to-output (its tree, register and output
    # cell, about 250 ps in its view) and a short wire to the pin below it
    foreach p $ports {
      set data [get_ports phy${p}_lane*_data[*]]
      set_output_delay {*}[port_clock tx_clk$p] -max 700 $data
      set_output_delay {*}[port_clock tx_clk$p] -min 0 $data
    }
  }

  # settings and counter handshakes with each partition cross on synchronizers, and their held words are read
  # only after the synchronized request, so each path is bounded to the shorter period with no hold check
  foreach p $ports {
    set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk$p]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk$p]
    set_max_delay 709 -ignore_clock_latency -from [get_clocks tx_clk$p] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks tx_clk$p] -to [get_clocks core_clk]
  }

} else {

  # shift: every other data port is held by the neighbouring blocks' scan registers
  set outside [port_clock scan_clk]
  set data_in [concat $acknak_in $axi_in [get_ports scan_in[*]]]
  set data_out [concat $xbar_out $phase_out $axi_out $lane_data [get_ports scan_out[*]]]
  set_input_delay {*}$outside -max 2500 $data_in
  set_input_delay {*}$outside -min 0 $data_in
  set_output_delay {*}$outside -max 2500 $data_out
  set_output_delay {*}$outside -min 0 $data_out

  # each crossbar input reaches only the D pin of its ingress register, a scan register that loads its scan input
  # while scan_en is high, so nothing a crossbar input carries is captured in shift; the cell's D hold arc has no
  # condition on SE, so the inputs are bounded as asynchronous ones, with the scan ports' budget and no hold check
  set_max_delay 2500 -ignore_clock_latency -from $xbar_in
  set_false_path -hold -from $xbar_in

}

# resets are asynchronous at the pins and reach only the first stage of each reset synchronizer, in this level
# and in the partitions, so they have no hold check; core_rst_n crosses the die to every partition, and three
# core periods keep the spread of its arrivals far below the 32-cycle minimum reset
set_max_delay 2127 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
set_max_delay 2127 -ignore_clock_latency -to [get_pins {u_port*/core_rst_n u_port*/tx_rst_n}]
