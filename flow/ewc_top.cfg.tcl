set memory_cells {fakeregfile_128x64}
set block_cells {ewc_port}

# outline around the partition row; channels stay under the 10 um limit after the 0.432 um snap
set band_height 120.96
set partition_bottom 4.32
set partition_channel 9.504
set keepout_width 50
set keepout_height 40
set keepout_gap 10.368
set edge_margin 4.32
set core_margin 1.08
set partitions_west 4

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# cell buffer groups
set memory_halo 2.16
set memory_pair_channel 6.48
set memory_north_margin 4.32

# power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0}
set m7_strap {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0}
set m5_memory_strap {-width 0.216 -spacing 0.072 -pitch 4.32 -offset 0.3}
set via_cut_pitch_m6_m7 0.078
set supply_pin_layer M7

# placement
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set timing_driven_nets 10
set place_density 0.60

# registers held near the east-edge pins
set east_region_width 80
set east_registers {^(u_regs|u_cfg_reset|u_cfg_clk_div|u_cfg_clk_mux|u_acknak_pipe\.(seq|nak|valid))[.\\\[$]}

# the partition keeps 460 of its 709 ps for itself, so each link's pipeline
# register, its clock gates and the register that takes link_ready stand
# three quarters of the way out and the long half of the run is before them
set link_registers {^g_link\\\[([0-9]+)\\\]\.u_link_tx\.(link_|g_link_slice|ready)}
set link_register_share 0.75
set link_region_offset 4.32
set link_region_width 48
set link_region_height 32

# picture
set picture_width 900

# scan
set scan_pins_follow_chains 0
set scan_chains 16
set scan_hops_by_gate 1

# the cfg divider takes the core clock at a trunk leaf, ahead of the other
# registers, so its scan bit leaves through a lockup latch
set scan_lockup_after {^u_cfg_clk_div\.divider}
set lockup_latch_cell DLLx1_ASAP7_75t_R

# band pipelines towards each partition, by direction
set band_stage_registers {
  forward {^g_band\\\[([0-9]+)\\\]\.u_ctrl_pipe\.u_forward\.g_stage\\\[([0-9]+)\\\]\.}
  forward {^u_acknak_pipe\.g_port\\\[([0-9]+)\\\]\.u_pipe\.g_stage\\\[([0-9]+)\\\]\.}
  return {^g_band\\\[([0-9]+)\\\]\.u_ctrl_pipe\.u_return\.g_stage\\\[([0-9]+)\\\]\.}
  partition {^g_band\\\[([0-9]+)\\\]\.u_ctrl_pipe\.(u_cfg_ack_sync|u_stat_ack_sync|u_tx_reset_sync|stat_capture|stat_ack_late|u_capture_gate)}
}
set band_pin_pattern {^(cfg_|stat_|acknak_)}
set band_stage_offset 40
set band_last_share 0.5
set band_stage_pitch 5.4
set band_partition_offset 2.16
set band_region_width 48
set band_region_height 4.32

# long band wires are buffered for timing at placement, ahead of the clock tree
set placement_repair_timing 1

# every port has a buffer of its own at its pin, but for the core and scan
# clocks, whose trees start at the pin; a tx_clk buffer and every lane
# buffer stand in the strip under their partition
set input_buffer BUFx4_ASAP7_75t_L
set output_buffer BUFx4_ASAP7_75t_L
set unbuffered_inputs {core_clk scan_clk}
set lane_outputs {^phy[0-9]+_lane[0-9]+_(data\[[0-9]+\]|fwd_clk)$}
set lane_buffer_rows 3

# the scan enable reaches the link registers along the whole band
set repair_scan_enable 1

# hold repair at 4 ps, without padding the ends that already meet it
set hold_slack_margin 4
set hold_missed_only 1

# hold is repaired once, with the clock tree, and not again after global
# routing, where it took 10,000 more buffers and crowded the ingress channels
set route_hold_repair 0
set clock_root_cells {core_clk u_core_clk_mux.*}

# clock tree: trunk buffers up to 150 um apart along the band, in place of
# the builder's short steps
set cts_buffer_distance 150

# core clock trunk: an H-tree of SLVT buffers along the foot of the band from
# the root multiplexer to every partition pin, on wide M6 and M7 wires; the
# top's sinks hang on taps at its leaves, one for gates and one for registers
# on each side of a leaf
set trunk_root u_core_clk_mux.u_mux
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_L
set trunk_offset 4.32
set trunk_repeater_distance 240
set trunk_layers M6-M7
# the router keeps a wide rule on M6 and M7 only at a width of their tables
# (0.032, 0.16, 0.288 um); at twice the least width it drew the trunk at the
# least width
set trunk_ndr {-width {M6:M7 0.16} -spacing {M6:M7 *2}}
set tap_cell {400 400}
set trunk_other_roots {u_cfg_clk_mux.u_mux}

# the cfg divider sits on a leaf itself, so that cfg_clk keeps within 765 ps
set trunk_early_sinks {^u_cfg_clk_div\.divider}

# scan_clk runs down a copy of the trunk 2.16 um above it; the cfg
# multiplexer takes it from the nearest leaf of the copy behind nine delay
# cells, about 165 ps at SS, so that in shift mode the cfg registers come
# near the mean of the core registers (in the sign-off extraction of the
# routed top of commit 7b98613 the copy's leaf came 52 ps before the core leaf,
# and the cfg registers 166 ps before the core registers with no delay)
set scan_clock_port scan_clk
set scan_trunk_offset 2.16
set scan_cfg_delay_buffer BUFx2_ASAP7_75t_L
set scan_cfg_delay_cells 9

# the partition's core_clk latency from its pin, which its timing view gives,
# and the delay cells that bring early taps to it
set partition_clock_latency 219
set tap_delay_buffer BUFx2_ASAP7_75t_L
set tap_delay_step 18

# clock balance on the routed wires: each leaf of the tree that clocks
# registers on the core clock's port paths gets delay cells until those
# registers meet the mean arrival of all the top's registers, from which the
# port budgets count
set eco_input_ports {xbar* acknak*}
set eco_output_ports {xbar*_credit* xbar*_ready cfg_phase}
set eco_delay_buffer BUFx2_ASAP7_75t_L
set eco_delay_step 18
set eco_leaf_buffer BUFx12f_ASAP7_75t_L
set eco_least_shift 10
set eco_most_delay_cells 12
set eco_hold_buffers {*/BUFx2_ASAP7_75t_SL */BUFx4_ASAP7_75t_SL}
set eco_hold_dont_use {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}

# fillers only where they join cells to a tap
set fill_to_taps 1

# static IR estimate: each memory at its Liberty power at the sign-off
# workload (7.8 mW in the sign-off power report of the build of commit
# f63d2ca) plus the specification's 2.0 mW, and each partition at its own
# sign-off power (36.0 mW, same report)
set ir_instance_power_w {fakeregfile_128x64 0.0098 ewc_port 0.036}
set ir_supply_volts 0.7
set ir_source_step 5.4
