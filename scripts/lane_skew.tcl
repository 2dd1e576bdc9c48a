package require json

set report_name lane_skew
set limits {lane_window 50.0 fwd_clock_spread 80.0}
source [file join [file dirname [file normalize [info script]]] open_routed.tcl]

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

# driver pins from a forwarded clock port back to tx_clk, nearest first
proc clock_path {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set pins {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend pins [$driver getName /]
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [sta::is_clock [get_pins [$iterm getName /]]]} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      error "lost the clock of $port at [$driver getName /]"
    }
    set net [$next getNet]
  }
  return $pins
}

# data against the forwarded clock's falling edge, with the pessimism of
# the shared tree taken out as the timer does for the window check
set lines {}
lappend lines "lane skew of $::env(LEVEL) at $corner_name, [file tail $def]"
lappend lines [format "%-6s %5s %9s %9s %9s %7s" lane bits min_ps max_ps window result]
set passed 0
set failed 0
set edges {}
foreach lane {0 1 2 3} {
  set clock lane${lane}_fwd_clk
  if {[get_ports -quiet $clock] eq "" || [get_clocks -quiet $clock] eq ""} {
    error "no forwarded clock $clock"
  }
  dict set edges $lane [edge_arrival $clock $clock fall fall]
  lassign [dict get $edges $lane] clock_early clock_late

  set offsets {}
  foreach side {max min} {
    with_output_to_variable text [list report_checks -to [get_ports lane${lane}_data[*]] -path_delay $side \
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
      error "lane $lane: [dict size $bits] of 64 data bits have a $side path to $clock"
    }
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set ok [expr {$low >= -$lane_window && $high <= $lane_window}]
  lappend lines [format "%-6s %5d %9.1f %9.1f %9s %7s" $lane 64 $low $high "+/-$lane_window" \
    [expr {$ok ? "pass" : "FAIL"}]]
  incr [expr {$ok ? "passed" : "failed"}]
}

# spread of the four falling edges at the pins, each pair with the
# pessimism of its shared tree taken out
set paths {}
foreach lane {0 1 2 3} {
  dict set paths $lane [clock_path lane${lane}_fwd_clk]
}
set spread 0.0
set pair ""
foreach first {0 1 2 3} {
  foreach second {0 1 2 3} {
    if {$first == $second} {
      continue
    }
    set shared ""
    foreach pin [lreverse [dict get $paths $first]] other [lreverse [dict get $paths $second]] {
      if {$pin ne $other} {
        break
      }
      set shared $pin
    }
    lassign [edge_arrival $shared tx_clk rise rise] shared_early shared_late
    set gap [expr {[lindex [dict get $edges $first] 1] - [lindex [dict get $edges $second] 0]
                   - ($shared_late - $shared_early)}]
    if {$gap > $spread} {
      set spread $gap
      set pair "lane $first late, lane $second early, apart after $shared"
    }
  }
}
set ok [expr {$spread <= $fwd_clock_spread}]
lappend lines "" [format "forwarded clock spread %.1f ps, limit %.1f ps, %s (%s)" $spread $fwd_clock_spread \
  [expr {$ok ? "pass" : "FAIL"}] $pair]
incr [expr {$ok ? "passed" : "failed"}]

finish $lines $passed $failed lane_skew_$corner
