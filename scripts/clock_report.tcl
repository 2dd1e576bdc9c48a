set report_name clock_report
set limits {core_clk_insertion 645.0 cfg_clk_insertion 765.0 tx_clk_insertion 380.0 clock_skew 60.0
  hierarchy_skew 120.0 slvt_share 25.0 utilization 64.0}
set scripts [file dirname [file normalize [info script]]]
set hierarchy [expr {[info exists ::env(SCOPE)] && $::env(SCOPE) eq "hierarchy"}]
if {$hierarchy} {
  source $scripts/common.tcl
  read_limits $limits
  source $scripts/open_flat.tcl
} else {
  source $scripts/open_routed.tcl
}

# early and late arrival of the clock edge that each register takes, in ps;
# macros, partitions in their timing view and clock gates are no sinks of
# the tree
proc register_arrivals {clock skip} {
  set found {}
  foreach {option mark transition} {-rise_clock \\^ r -fall_clock v f} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] ref_name] in $skip} {
        continue
      }
      lassign [pin_arrival $pin [get_name $clock] $mark $transition] early late
      lappend found [list $early $late [get_full_name [$pin instance]]]
    }
  }
  return $found
}

proc pin_arrival {pin clock mark transition} {
  with_output_to_variable text [list report_arrival $pin]
  set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $clock $mark]
  if {![regexp $pattern $text -> r_early r_late f_early f_late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  set early [set ${transition}_early]
  set late [set ${transition}_late]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# skew between mean arrivals, so that the derates on the shared tree cancel
# as the timer's pessimism removal would
proc tree_row {name group arrivals offset insertion skew_limit} {
  set low [expr {[tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 0}]] - $offset}]
  set high [expr {[tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]] - $offset}]
  set means [lmap item $arrivals {expr {([lindex $item 0] + [lindex $item 1]) / 2}}]
  set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set keys {}
  if {$skew > $skew_limit} {
    lappend keys clock_skew
  }
  if {$insertion ne "" && $high > $insertion} {
    lappend keys clock_insertion
  }
  lappend ::lines [format "%-10s %-8s %9d %8.1f %8.1f %8s %8.1f %8.1f %7s" $name $group [llength $arrivals] \
    $low $high [expr {$insertion eq "" ? "-" : $insertion}] $skew $skew_limit [verdict [expr {![llength $keys]}] $keys]]
}

set lines {}
set passed 0
set failed 0
set pending [pending_keys]
set heading [format "%-10s %-8s %9s %8s %8s %8s %8s %8s %7s" clock group registers min_ps max_ps limit skew_ps \
  limit result]
set measured 0

if {$hierarchy} {
  if {![llength $copies]} {
    error "the hierarchy needs $top with its partitions"
  }
  lappend lines "clock tree of $top through [llength $copies] copies of $block at $corner_name, $mode"
  if {!$annotated} {
    lappend lines "top wires not annotated"
  }
  lappend lines $heading
  set skip $memory_cells
  foreach clock [all_clocks] {
    if {[$clock is_virtual] || ![$clock is_propagated]} {
      continue
    }
    set name [get_name $clock]
    set arrivals [register_arrivals $clock $skip]
    if {![llength $arrivals]} {
      continue
    }
    incr measured

    # a partition's transmit clock is measured from the partition's pin,
    # taken at the pin that drives it from the top
    if {[regexp {^tx_clk([0-9]+)$} $name -> port]} {
      set copy [lindex $copies $port]
      set inside [lsearch -all -inline -glob -index 2 $arrivals $copy/*]
      if {![llength $inside]} {
        error "$name reaches no register of $copy"
      }
      set net [get_nets -of_objects [get_pins $copy/tx_clk]]
      set driver [get_ports -quiet -of_objects $net]
      if {$driver eq ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      }
      if {[llength $driver] != 1} {
        error "no single driver of $copy/tx_clk"
      }
      lassign [pin_arrival $driver $name \\^ r] early late
      tree_row $name $copy $inside [expr {($early + $late) / 2}] $tx_clk_insertion $clock_skew
      if {[llength $inside] < [llength $arrivals]} {
        tree_row $name all $arrivals 0.0 "" $hierarchy_skew
      }
      continue
    }

    set insertion [expr {[info exists ${name}_insertion] ? [set ${name}_insertion] : ""}]
    tree_row $name all $arrivals 0.0 $insertion $hierarchy_skew
    foreach copy $copies {
      set inside [lsearch -all -inline -glob -index 2 $arrivals $copy/*]
      if {[llength $inside]} {
        tree_row $name $copy $inside 0.0 "" $clock_skew
      }
    }
  }
  if {$measured == 0} {
    error "no clock reaches a register"
  }
  finish $lines $passed $failed clock_hierarchy_$corner[expr {$annotated ? "" : "_unannotated"}]
}

# one level on its own; the partition is held to the skew within a
# partition, the top's own registers to the skew through the hierarchy
set partition [expr {$block_cells eq ""}]
set skew_limit [expr {$partition ? $clock_skew : $hierarchy_skew}]
lappend lines "clock tree of $::env(LEVEL) at $corner_name, [file tail $def]" $heading
foreach clock [all_clocks] {
  if {[$clock is_virtual] || ![$clock is_propagated]} {
    continue
  }
  set name [get_name $clock]
  set arrivals [register_arrivals $clock [concat $memory_cells $block_cells]]
  if {![llength $arrivals]} {
    continue
  }
  incr measured

  # only tx_clk has a limit from the partition pin; core_clk shares the
  # top's own with the top's tree
  set insertion ""
  if {$partition && $name eq "tx_clk"} {
    set insertion $tx_clk_insertion
  } elseif {!$partition && [info exists ${name}_insertion]} {
    set insertion [set ${name}_insertion]
  }
  tree_row $name $::env(LEVEL) $arrivals 0.0 $insertion $skew_limit
}
if {$measured == 0} {
  error "no clock reaches a register"
}

# logic cells only, so fillers, taps, ties and macros count in neither
# the share nor its base
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no standard cells in $def"
}
set share [expr {100.0 * $slvt / $cells}]
set ok [expr {$share <= $slvt_share}]
lappend lines "" [format "%-10s %9s %8s %8s %7s" cells slvt share_% limit_% result]
lappend lines [format "%-10d %9d %8.1f %8.1f %7s" $cells $slvt $share $slvt_share [verdict $ok slvt_share]]

# cells and macros against the core, fillers left out; the limit is the
# partitions' own
if {$partition} {
  set core [$block getCoreArea]
  set used [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  set ok [expr {$used <= $utilization}]
  set dbu [$block getDbUnitsPerMicron]
  lappend lines "" [format "utilization %.1f%% of %.0f um2, limit %.1f%%, %s" $used \
    [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}] $utilization [verdict $ok partition_utilization]]
}

finish $lines $passed $failed clock_report_$corner
