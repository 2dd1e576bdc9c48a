set report_name clock_report
set limits {tx_clk_insertion 380.0 clock_skew 60.0 slvt_share 25.0 utilization 64.0}
source [file join [file dirname [file normalize [info script]]] open_routed.tcl]

# early and late arrival of the clock edge that each register takes, in ps;
# macros and clock gates are no sinks of the tree
proc register_arrivals {clock} {
  set found {}
  foreach {option mark transition} {-rise_clock \\^ r -fall_clock v f} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      with_output_to_variable text [list report_arrival $pin]
      set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} [get_name $clock] $mark]
      if {![regexp $pattern $text -> r_early r_late f_early f_late]} {
        error "no arrival of [get_name $clock] at [get_full_name $pin]"
      }
      set early [set ${transition}_early]
      set late [set ${transition}_late]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no arrival of [get_name $clock] at [get_full_name $pin]"
      }
      lappend found [list $early $late]
    }
  }
  return $found
}

set lines {}
set passed 0
set failed 0
lappend lines "clock tree of $::env(LEVEL) at $corner_name, [file tail $def]"
lappend lines [format "%-10s %9s %8s %8s %8s %8s %8s %7s" clock registers min_ps max_ps limit skew_ps limit result]
set measured 0
foreach clock [all_clocks] {
  if {[$clock is_virtual] || ![$clock is_propagated]} {
    continue
  }
  set name [get_name $clock]
  set arrivals [register_arrivals $clock]
  if {![llength $arrivals]} {
    continue
  }
  incr measured
  set low [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
  set high [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]

  # skew between mean arrivals, so that the derates on the shared tree
  # cancel as the timer's pessimism removal would
  set means [lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
  set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]

  # only tx_clk has a limit from the partition pin; core_clk shares the
  # top's own with the top's tree
  set limit [expr {$name eq "tx_clk" ? $tx_clk_insertion : ""}]
  set ok [expr {$skew <= $clock_skew && ($limit eq "" || $high <= $limit)}]
  lappend lines [format "%-10s %9d %8.1f %8.1f %8s %8.1f %8.1f %7s" $name [llength $arrivals] $low $high \
    [expr {$limit eq "" ? "-" : $limit}] $skew $clock_skew [expr {$ok ? "pass" : "FAIL"}]]
  incr [expr {$ok ? "passed" : "failed"}]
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
lappend lines [format "%-10d %9d %8.1f %8.1f %7s" $cells $slvt $share $slvt_share [expr {$ok ? "pass" : "FAIL"}]]
incr [expr {$ok ? "passed" : "failed"}]

# cells and macros against the core, fillers left out
set core [$block getCoreArea]
set used [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set ok [expr {$used <= $utilization}]
set dbu [$block getDbUnitsPerMicron]
lappend lines "" [format "utilization %.1f%% of %.0f um2, limit %.1f%%, %s" $used \
  [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}] $utilization [expr {$ok ? "pass" : "FAIL"}]]
incr [expr {$ok ? "passed" : "failed"}]

finish $lines $passed $failed clock_report_$corner
