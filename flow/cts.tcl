source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
open_stage 8_placed

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# the platform prices clock wires at 51 ohm/um, but the tree is routed on M5
# at 19, and the overestimate makes the builder stack buffers
set_wire_rc -clock -layer M5

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# each memory gets a clock buffer of its own at its pin, which the tree
# takes for a sink: its clock pin loads 25 fF, which would slow every
# register below the net that it hangs on
set memory_buffers {}
set memory_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $memory_cells} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set index [expr {[llength $memory_buffers] / 2}]
    set net [odb::dbNet_create $block memory${index}_clk]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $memory_master memory${index}_clk_buffer]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend memory_buffers $buffer $inst
  }
}

# each lane's output registers and its forwarded clock cell hang on one leaf
# buffer of their own, so that clock and data leave one net
set lane_leaves {}
set lane_cells {}
if {$level eq "ewc_port"} {
  set db [ord::get_db]
  set leaf_master [$db findMaster BUFx16f_ASAP7_75t_L]
  set scan_master [$db findMaster BUFx2_ASAP7_75t_L]
  set lane_register [$db findMaster $lane_register]
  set lane_driver [$db findMaster $lane_driver]
  for {set lane 0} {$lane < 4} {incr lane} {
    set loads {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match "u_lane_tx.u_lane${lane}.lane_data*" $name]} {
        lappend loads [$inst findITerm CLK]
      } elseif {[string match "u_lane_tx.u_lane${lane}.u_fwd_clk.*" $name]} {
        set input [$inst findITerm A]
        if {[$input getNet] ne "NULL"} {
          set driver [driver_of [$input getNet]]
          if {$driver eq "" || ![string match "u_lane_tx.u_lane${lane}.u_fwd_clk.*" [[$driver getInst] getName]]} {
            lappend loads $input
          }
        }
      }
    }
    set root [[lindex $loads 0] getNet]
    set x 0
    set y 0
    foreach iterm $loads {
      if {[$iterm getNet] ne $root} {
        error "lane $lane: its clock loads are on more than one net"
      }
      lassign [instance_centre [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set leaf_net [odb::dbNet_create $block lane${lane}_clk]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block $leaf_master lane${lane}_clk_leaf]
    [$leaf findITerm A] connect $root
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $leaf setPlacementStatus PLACED
    lappend lane_leaves $leaf

    # the register and the inverter to the pin are fixed cells, because an
    # RVT register with a strong LVT inverter puts the data in the middle of
    # the window around the forwarded clock and keeps rise and fall close.
    # The scan chain gets a buffer of its own at the register's output, or
    # the wire to the next register would load some bits alone and spread
    # the lane by tens of picoseconds
    set buffered 0
    set kept {}
    foreach bterm [$block getBTerms] {
      if {![string match "lane${lane}_data*" [$bterm getName]]} {
        continue
      }
      set net [$bterm getNet]
      set previous ""
      set driver [driver_of $net]
      while {$driver ne ""} {
        set inst [$driver getInst]
        lappend kept $inst $net
        if {[string match "u_lane_tx.u_lane${lane}.lane_data*" [$inst getName]]} {
          break
        }
        set previous $inst
        set net [[$inst findITerm A] getNet]
        set driver [driver_of $net]
      }
      set others {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $previous} {
          lappend others $iterm
        }
      }
      if {[llength $others]} {
        set scan_net [odb::dbNet_create $block lane${lane}_scan_$buffered]
        set buffer [odb::dbInst_create $block $scan_master lane${lane}_scan_buffer_$buffered]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $scan_net
        foreach iterm $others {
          $iterm disconnect
          $iterm connect $scan_net
        }
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend kept $buffer ""
        incr buffered
      }
    }
    if {[info exists fwd_clock_delays]} {
      foreach stage {0 1} master $fwd_clock_delays {
        set cell [$block findInst u_lane_tx.u_lane${lane}.u_fwd_clk.u_delay$stage]
        $cell swapMaster [$db findMaster $master]
        $cell setDoNotTouch 1
        lappend lane_cells $cell
      }
    }
    foreach {inst net} $kept {
      if {$net ne ""} {
        set master [expr {[string match SDF* [[$inst getMaster] getName]] ? $lane_register : $lane_driver}]
        $inst swapMaster $master
        $net setDoNotTouch 1
      }
      $inst setDoNotTouch 1
      lappend lane_cells $inst
    }
    puts "lane $lane: [llength $loads] clock loads on [$leaf getName], $buffered scan outputs buffered"
  }
  # lane branch; the builder takes its buffer for a sink, and it moves to the
  # multiplexer's output once the tree is built
  if {[info exists lane_root_buffer]} {
    set tree_root [[[lindex $lane_leaves 0] findITerm A] getNet]
    set lane_trunk [odb::dbNet_create $block lane_clk_trunk]
    $lane_trunk setSigType CLOCK
    set lane_root [odb::dbInst_create $block [$db findMaster $lane_root_buffer] lane_clk_root]
    [$lane_root findITerm A] connect $tree_root
    [$lane_root findITerm Y] connect $lane_trunk
    foreach leaf $lane_leaves {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $lane_trunk
    }
    set clock_mux [$block findInst u_tx_clk_mux.u_mux]
    lassign [$clock_mux getLocation] x y
    $lane_root setLocation $x [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
    $lane_root setPlacementStatus PLACED
    $lane_root setDoNotTouch 1
  }
  foreach leaf $lane_leaves {
    $leaf setDoNotTouch 1
  }
}

global_connect
detailed_placement

# later legalization must not move the lane cells apart again
foreach inst $lane_cells {
  $inst setPlacementStatus FIRM
}
set skipped [lmap leaf $lane_leaves {[[$leaf findITerm Y] getNet] getName}]
if {[info exists lane_trunk]} {
  lappend skipped [$lane_trunk getName]
}
foreach {buffer memory} $memory_buffers {
  $buffer setDoNotTouch 1
  lappend skipped [[[$buffer findITerm Y] getNet] getName]
}
set_cts_config -skip_nets $skipped

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options {}
if {[info exists cts_buffer_distance]} {
  lappend tree_options -distance_between_buffers $cts_buffer_distance
}

# a level with a trunk of its own gets trees only below the trunk's taps,
# behind its clock gates and on the clocks that the trunk does not carry
if {[info exists trunk_buffer]} {
  source $flow_dir/clock_trunk.tcl
  detailed_placement
  foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach {iterm net} $leaves {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "trunk arrival %s %.1f to %.1f ps, slew %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
  if {[info exists ::env(TRUNK_TRIAL)]} {
    exit
  }

  set tree_nets $tap_nets
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
  }
  foreach name $trunk_other_roots {
    lappend tree_nets [[[$block findInst $name] findITerm Y] getNet]
  }
  lappend tree_options -clk_nets [lmap net $tree_nets {$net getName}]
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L {*}$tree_options \
  {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]

# the multiplexer stands at the pin, so a root buffer between the two only
# adds its delay to every arc; the lane branch then takes the multiplexer's
# output, and the multiplexer is kept from being cloned by repair
if {[info exists lane_root]} {
  set mux_input [$clock_mux findITerm A1]
  set driver [driver_of [$mux_input getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffered [$mux_input getNet]
    set pin_net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$pin_net getBTerms]]} {
      foreach iterm [$buffered getITerms] {
        if {$iterm ne $driver} {
          $iterm disconnect
          $iterm connect $pin_net
        }
      }
      puts "removed [[$driver getInst] getName] between the tx_clk pin and its multiplexer"
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $buffered
    }
  }
  set lane_input [$lane_root findITerm A]
  $lane_root setDoNotTouch 0
  $lane_input disconnect
  $lane_input connect [[$clock_mux findITerm Y] getNet]
  $lane_root setDoNotTouch 1
  $clock_mux swapMaster [$db findMaster $clock_mux_master]
  $clock_mux setDoNotTouch 1
}

set memory_levels {}
foreach {buffer memory} $memory_buffers {
  set levels [list [[$buffer findITerm A] getNet]]
  for {set up 0} {$up < 3} {incr up} {
    set driver [driver_of [lindex $levels end]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [[$driver getInst] isDoNotTouch]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[$net isDoNotTouch]} {
      break
    }
    lappend levels $net
  }
  lappend memory_levels $buffer $memory $levels
}

# port budgets now count from the mean arrival at the registers
delete_clock [get_clocks -quiet *_ports]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the lane branch gets delay cells until its registers lie within the skew
# limit, less the margin, of the latest tx register; clock gates and
# memories are no sinks of the tree
if {[info exists lane_root]} {
  proc tx_arrivals {} {
    set lanes {}
    set others {}
    foreach pin [all_registers -clock tx_clk -clock_pins -edge_triggered] {
      set cell [$pin instance]
      if {[regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} {
        continue
      }
      set mean [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      if {[string match u_lane_tx.u_lane*.lane_data* [get_full_name $cell]]} {
        lappend lanes $mean
      } else {
        lappend others $mean
      }
    }
    return [list [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes] [tcl::mathfunc::min {*}$others] \
      [tcl::mathfunc::max {*}$others]]
  }

  set lane_input [$lane_root findITerm A]
  set delay_master [$db findMaster $lane_delay_buffer]
  set gap [expr {60 - $lane_skew_margin}]
  for {set step 0} {1} {incr step} {
    lassign [tx_arrivals] lane_low lane_high other_low other_high
    puts [format "lane registers %.1f to %.1f ps, other tx registers %.1f to %.1f ps" $lane_low $lane_high \
      $other_low $other_high]
    if {$lane_low >= $other_high - $gap || $step == 8} {
      break
    }
    set net [odb::dbNet_create $block lane_clk_delay${step}_out]
    $net setSigType CLOCK
    set cell [odb::dbInst_create $block $delay_master lane_clk_delay$step]
    [$cell findITerm A] connect [$lane_input getNet]
    $lane_root setDoNotTouch 0
    $lane_input disconnect
    $lane_input connect $net
    $lane_root setDoNotTouch 1
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$lane_root getLocation]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    estimate_parasitics -placement
  }
  puts "lane branch: $step delay cells"
}

# the top's registers are balanced to the partitions' registers, which the
# clock reaches a partition's inner latency after its pin: a tap whose
# registers come late takes the clock from an earlier point of the trunk, and
# one whose registers come early gets delay cells ahead of its buffer
if {[info exists trunk_buffer]} {
  proc tap_arrivals {} {
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set inst [$::block findInst [get_name [$pin instance]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      for {set depth 0} {$depth < 20 && [$net getName] ni $::tap_cells} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set pin_name [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]
        set net [[[$driver getInst] findITerm $pin_name] getNet]
      }
      if {[$net getName] in $::tap_cells} {
        dict lappend found [$net getName] [get_property $pin arrival_max_rise]
      }
    }
    return [dict map {name arrivals} $found {expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}}]
  }

  # judged on global routes, because the placement estimate of the trunk
  # differs from the routed one by up to 90 ps; a tap that comes late is
  # left as it is, since moving it up the trunk unbalanced the partition pins
  proc routed_estimate {} {
    global_route
    estimate_parasitics -global_routing
  }
  proc register_target {} {
    set arrivals [lmap {iterm net} $::leaves {
      get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
    }]
    puts [format "partition pins at %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $::partition_clock_latency}]
  }
  # the global routes' estimate of the wide trunk read its partition pins
  # 170 to 280 ps later than the routed wires gave them, so the trunk is read
  # on the placement estimate, up to each tap's input, and only the trees
  # below the taps on global routes
  proc tap_inputs {} {
    set found {}
    foreach name $::tap_cells {
      set tap [[driver_of [$::block findNet $name]] getInst]
      dict set found $name [get_property [get_pins [$tap getName]/A] arrival_max_rise]
    }
    return $found
  }
  set target [register_target]
  set trunk_arrivals [tap_inputs]
  routed_estimate
  set routed_arrivals [tap_inputs]

  set delay_master [$db findMaster $tap_delay_buffer]
  set delayed 0
  dict for {name mean} [tap_arrivals] {
    set mean [expr {$mean - [dict get $routed_arrivals $name] + [dict get $trunk_arrivals $name]}]
    set steps [expr {max(0, int(round(($target - $mean) / $tap_delay_step)))}]
    set tap [driver_of [$block findNet $name]]
    set input [[$tap getInst] findITerm A]
    for {set step 0} {$step < $steps} {incr step} {
      set net [odb::dbNet_create $block ${name}_delay${step}_out]
      $net setSigType CLOCK
      set cell [odb::dbInst_create $block $delay_master ${name}_delay$step]
      [$cell findITerm Y] connect $net
      set source [$input getNet]
      move_sink $input $net
      move_sink [$cell findITerm A] $source
      $cell setLocation {*}[[$tap getInst] getLocation]
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
    }
    incr delayed $steps
    puts [format "tap %s: registers at %.1f ps, target %.1f ps, %d delay cells" $name $mean $target $steps]
  }
  puts "taps: $delayed delay cells"
  detailed_placement
  estimate_parasitics -placement
}

# each memory then moves up the tree to the level that leaves the most setup
# slack on the worse of its write and read sides: read data comes about
# 220 ps after the clock, so the read paths want an earlier clock than the
# registers get
proc memory_slack {inst} {
  set cell [get_cells [$inst getName]]
  set worst 1e9
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  foreach path [concat [find_timing_paths -path_delay max -to $inputs -group_path_count 1] \
                  [find_timing_paths -path_delay max -from $cell -group_path_count 1]] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

foreach {buffer memory levels} $memory_levels {
  set input [$buffer findITerm A]
  $buffer setDoNotTouch 0
  set best ""
  foreach net $levels {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set slack [memory_slack $memory]
    puts [format "%s on %s: %.1f ps" [$memory getName] [$net getName] $slack]
    if {$best eq "" || $slack > $best_slack} {
      set best $net
      set best_slack $slack
    }
  }
  $input disconnect
  $input connect $best
  $buffer setDoNotTouch 1
}
estimate_parasitics -placement
report_stage 9_cts_tree

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [level_hold_margin]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}[level_hold_args]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 9_cts
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

save_stage 9_cts
