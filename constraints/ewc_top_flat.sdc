# read after constraints/ewc_top.sdc where the hierarchy is timed flat

# the settings and the counter select cross into each partition's tx side on its synchronized request, which
# bounds them to two tx periods less the partition's tx_clk skew limit (Partition port budgets, Held words);
# flat, the top's bound of one core period on every core to tx path would take the place of that bound
if {$SIGNOFF_MODE eq "func"} {
  set held_words [get_pins {u_port*/cfg_replay_timer[*] u_port*/cfg_skp_interval[*] u_port*/cfg_scramble
    u_port*/stat_sel[*]}]
  set_max_delay 1940 -ignore_clock_latency -through $held_words -to [get_clocks tx_clk*]
}
