package require json

set report_name lane_skew
set limits {lane_window 50.0 fwd_clock_spread 80.0}
source [file join [file dirname [file normalize [info script]]] open_flat.tcl]
read_limits $limits

# early and late arrival of a clock edge at a pin, in ps
proc edge_arrival {pin clock edge transition} {
  with_output_to_variable text [list report_arrival $pin]
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $clock $mark]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of $clock at $pin"
  }
  set early [set ${transition}_early]
  set late [set ${transition}_late]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no $transition arrival of $clock at $pin"
  }
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set shift [expr {$edge eq "fall" ? $period : 0.0}]
  return [list [expr {$early - $shift}] [expr {$late - $shift}]]
}

# every lane of every copy at the die pins, data against its forwarded
# clock's falling edge, with the pessimism of the shared tree taken out as
# the timer does for the window check
set lines {}
lappend lines "lane skew of $top at $corner_name, [file tail $top_netlist]"
lappend lines [format "%-6s %-6s %5s %9s %9s %9s %7s" port lane bits min_ps max_ps window result]
set passed 0
set failed 0
set ports [expr {$top eq $block ? [list {}] : [lmap copy $copies {regsub {^u_port} $copy {}}]}]
foreach port $ports {
  set prefix [expr {$port eq "" ? "" : "phy${port}_"}]
  set edges {}
  foreach lane {0 1 2 3} {
    set clock ${prefix}lane${lane}_fwd_clk
    if {[get_ports -quiet $clock] eq "" || [get_clocks -quiet $clock] eq ""} {
      error "no forwarded clock $clock"
    }
    dict set edges $lane [edge_arrival $clock $clock fall fall]
    lassign [dict get $edges $lane] clock_early clock_late

    set offsets {}
    foreach side {max min} {
      with_output_to_variable text [list report_checks -to [get_ports ${prefix}lane${lane}_data[*]] -path_delay $side \
        -group_path_count 1000 -endpoint_path_count 1 -format json]

      # the timer's warnings land in the same text ahead of the report
      set text [string range $text [string first "\{\"checks\"" $text] end]
      set bits {}
      foreach check [dict get [json::json2dict $text] checks] {
        if {[dict get $check target_clock] ne $clock || [dict get $check target_clock_edge] ne "fall"} {
          error "[dict get $check endpoint] is checked against [dict get $check target_clock], not the fall of $clock"
        }
        set arrival [expr {[dict get $check data_arrival_time] * 1e12}]
        set credit [expr {[dict get $check crpr] * 1e12}]
        set edge [expr {$side eq "max" ? $clock_early : $clock_late}]
        dict set bits [dict get $check endpoint] 1
        lappend offsets [expr {$arrival - $edge - $credit}]
      }
      if {[dict size $bits] != 64} {
        error "$clock: [dict size $bits] of 64 data bits have a $side path to it"
      }
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set ok [expr {$low >= -$lane_window && $high <= $lane_window}]
    lappend lines [format "%-6s %-6s %5d %9.1f %9.1f %9s %7s" [expr {$port eq "" ? "-" : $port}] $lane 64 $low $high \
      "+/-$lane_window" [expr {$ok ? "pass" : "FAIL"}]]
    incr [expr {$ok ? "passed" : "failed"}]
  }

  # spread of the port's four falling edges at the pins; the flat netlist
  # gives no common point of the four paths inside the partition, so no
  # credit is taken for the shared tree and the figure is an upper bound
  set spread 0.0
  set pair ""
  foreach first {0 1 2 3} {
    foreach second {0 1 2 3} {
      set gap [expr {[lindex [dict get $edges $first] 1] - [lindex [dict get $edges $second] 0]}]
      if {$first != $second && $gap > $spread} {
        set spread $gap
        set pair "lane $first late, lane $second early, no shared-tree credit"
      }
    }
  }
  set ok [expr {$spread <= $fwd_clock_spread}]
  lappend lines [format "%-6s forwarded clock spread %.1f ps, limit %.1f ps, %s (%s)" \
    [expr {$port eq "" ? "-" : $port}] $spread $fwd_clock_spread [expr {$ok ? "pass" : "FAIL"}] $pair]
  incr [expr {$ok ? "passed" : "failed"}]
}

finish $lines $passed $failed lane_skew_$corner[expr {$annotated ? "" : "_unrouted"}]
