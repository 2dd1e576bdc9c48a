source [file join [file dirname [info script]] setup.tcl]
open_stage 7_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# every input gets a buffer of its own at its pin, so that no pin meets
# logic directly; after stitching, because the chains and the scan enable
# join their pins' nets
if {[info exists input_buffer]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $input_buffer]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || [$bterm getName] in $unbuffered_inputs} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $input_buffer} {
      continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    set buffer [odb::dbInst_create $block $master ${name}_input_buffer]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    if {[$net getSigType] eq "CLOCK"} {
      $buffered setSigType CLOCK
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # repair would otherwise take the buffer out again or split the pin's net
    $net setDoNotTouch 1
    incr added
  }
  puts "$added input buffers"
}

# outputs that the scan stitch joined straight to a register get a buffer
# at their pin too, and so do the partitions' outputs
set lane_buffers {}
if {[info exists output_buffer]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $output_buffer]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set source [odb::dbNet_create $block ${name}_unbuffered]
    set buffer [odb::dbInst_create $block $master ${name}_output_buffer]
    $driver disconnect
    $driver connect $source
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $source
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    if {[[[$driver getInst] getMaster] isBlock] && [regexp $lane_outputs [$bterm getName]]} {
      $source setDoNotTouch 1
      $buffer setDoNotTouch 1
      lappend lane_buffers [list [$pin xCenter] $buffer]
    }
    incr added
  }
  puts "$added output buffers, [llength $lane_buffers] of them on lanes"

  # every lane buffer straight above its die pin, in the strip under the
  # partition; neighbours take the lowest rows in turn, because the pins
  # stand closer than one buffer is wide
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set strip_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_cells} {
      set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
  }
  if {[llength $lane_buffers] > 0 && [$core yMin] + $lane_buffer_rows * $row_height > $strip_top} {
    error "the strip under the partitions has fewer than $lane_buffer_rows rows for the lane buffers"
  }
  set order 0
  foreach item [lsort -integer -index 0 $lane_buffers] {
    lassign $item pin_x buffer
    set x [expr {$pin_x - [$master getWidth] / 2}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    $buffer setLocation $x [expr {[$core yMin] + ($order % $lane_buffer_rows) * $row_height}]
    incr order
  }
}

# a clock gate whose enable comes straight from a pin takes a faster
# threshold voltage, for its shorter setup time
if {[info exists fast_clock_gates]} {
  set block [ord::get_db_block]
  foreach {name master} $fast_clock_gates {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}

estimate_parasitics -placement
repair_design
if {[info exists placement_repair_timing] && $placement_repair_timing} {
  repair_timing -setup -setup_margin 0
}
detailed_placement
optimize_mirroring
foreach item $lane_buffers {
  [lindex $item 1] setPlacementStatus FIRM
}
check_placement -verbose

estimate_parasitics -placement
report_design_area

# setup slack by capturing clock
set worst {}
set total {}
set failing {}
foreach clock [all_clocks] {
  dict set worst [get_name $clock] 0.0
  dict set total [get_name $clock] 0.0
  dict set failing [get_name $clock] 0
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set clock [get_property $path endpoint_clock]
  set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  if {![dict exists $worst $clock]} {
    dict set worst $clock 0.0
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  set slack [get_property $path slack]
  dict set worst $clock [expr {min([dict get $worst $clock], $slack)}]
  dict set total $clock [expr {[dict get $total $clock] + $slack}]
  dict incr failing $clock
}
set report [open $build_dir/8_placed.timing.txt w]
puts $report [format "%-24s %10s %12s %9s" clock wns_ps tns_ps endpoints]
foreach clock [lsort [dict keys $worst]] {
  puts $report [format "%-24s %10.1f %12.1f %9d" $clock [dict get $worst $clock] [dict get $total $clock] [dict get $failing $clock]]
}
close $report
puts [exec cat $build_dir/8_placed.timing.txt]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded

save_stage 8_placed
