set memory_cells {fakeram7_128x64}
set block_cells {}

# outline, frozen for the die of about 7:1
set die_width 181.44
set die_height 103.68
set core_margin 1.08
set target_utilization 64
set placement_growth 1.12

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set input_buffer BUFx4_ASAP7_75t_L
set output_buffer BUFx4_ASAP7_75t_L
set unbuffered_inputs {core_clk tx_clk}

# lane output stage: the SLVT register's clock-to-output matches the two
# hold buffers of the forwarded clock cell at SS and FF, and both leave
# through the same inverter
set lane_register SDFHx1_ASAP7_75t_SL
set lane_driver INVx4_ASAP7_75t_L

# the forwarded clock cell's two delay stages, taken in place of its hold
# buffers. A buffer drives the output inverter, because the inverter's input
# capacitance range moved a hold buffer's delay by 6 ps between the early and
# late paths. The SLVT delay stage keeps the clock's fall in the middle of the
# room at both corners, since its delay changes less from FF to SS than the
# RVT cell's did
set fwd_clock_delays {HB4xp67_ASAP7_75t_SL BUFx3_ASAP7_75t_L}

# the tx tree starts at the tx_clk pin on the south edge, and the lane leaves
# take their own branch from the multiplexer there, ahead of the builder's
# tree, so that the clock-to-output arcs of the view stay short. The branch
# gets delay cells until the lanes lie within the skew limit of the latest
# registers, less the margin
set clock_root_cells {tx_clk u_tx_clk_mux.*}
set clock_mux_master AO22x2_ASAP7_75t_L
set lane_root_buffer BUFx24_ASAP7_75t_L
set lane_delay_buffer BUFx4_ASAP7_75t_L
set lane_skew_margin 10

# replay memories
set memory_halo 2.16
set lane_cluster_height 10.8

# power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set supply_pin_layer M6

# placement
set tap_distance 25

# each lane's output registers, output cells and forwarded clock cells in one
# cluster over the lane's pins
set lane_cluster_margin 1.5
set lane_cluster_rows 16
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set timing_driven_nets 10
set fast_clock_gates {u_link_rx.u_in_gate.u_icg ICGx1_ASAP7_75t_SL}

# the transmit buffer's slot gates hold the latest tx registers, which set
# the lanes' clock arrival through the skew limit; a stronger gate takes a
# level off their branches
for {set slot 0} {$slot < 8} {incr slot} {
  lappend fast_clock_gates "u_dw_buffer.g_slot\\\[$slot\\\].u_gate.u_icg" ICGx4_ASAP7_75t_L
}
set place_density 0.70

# hold repair at 4 ps, because sign-off reads the closest scan hops about
# 2.5 ps tighter than the flow, and no padding above it: padding took about
# 900 buffers a repair, nearly all on scan hops that already met hold
set hold_slack_margin 4
set hold_missed_only 1

# picture
set picture_width 600

# scan
set scan_pins_follow_chains 1

# the scan pins stay where the top's floorplan meets them, on the tracks
# that the chains of the frozen outline gave them
set scan_pin_x {
  scan_in\[0\] 8.220 scan_in\[1\] 33.996 scan_in\[2\] 54.540 scan_in\[3\] 84.252
  scan_in\[4\] 125.244 scan_in\[5\] 145.692 scan_in\[6\] 159.324 scan_in\[7\] 78.204
  scan_out\[0\] 12.156 scan_out\[1\] 34.908 scan_out\[2\] 56.124 scan_out\[3\] 110.460
  scan_out\[4\] 136.860 scan_out\[5\] 154.668 scan_out\[6\] 174.060 scan_out\[7\] 78.396
}
set scan_chains 8
set scan_hops_by_gate 1
