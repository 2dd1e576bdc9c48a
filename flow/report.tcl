proc dict_value {table default args} {
  return [expr {[dict exists $table {*}$args] ? [dict get $table {*}$args] : $default}]
}

# paths between two clocks count apart from those within one
proc path_group_name {path} {
  set clock [get_property $path endpoint_clock]
  set start [get_property $path startpoint_clock]
  set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  if {$start ne "" && [get_name $start] ne $name && ![string match *_fwd_clk $name]} {
    set name "[get_name $start]>$name"
  }
  return $name
}

# worst and total slack by capturing clock, setup and hold, then the tree
proc report_stage {stage} {
  set table {}
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
      set clock [path_group_name $path]
      dict set table $clock $side worst [expr {min([dict_value $table 1e9 $clock $side worst], [get_property $path slack])}]
    }
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set clock [path_group_name $path]
      dict set table $clock $side total [expr {[dict_value $table 0.0 $clock $side total] + [get_property $path slack]}]
      dict set table $clock $side failing [expr {[dict_value $table 0 $clock $side failing] + 1}]
    }
  }

  set file $::build_dir/$stage.timing.txt
  set report [open $file w]
  puts $report [format "%-22s %10s %12s %6s %10s %12s %6s" clock setup_wns setup_tns ends hold_wns hold_tns ends]
  foreach clock [lsort [dict keys $table]] {
    set line [list $clock]
    foreach side {max min} {
      lappend line [dict_value $table 0.0 $clock $side worst] [dict_value $table 0.0 $clock $side total] \
        [dict_value $table 0 $clock $side failing]
    }
    puts $report [format "%-22s %10.1f %12.1f %6d %10.1f %12.1f %6d" {*}$line]
  }
  puts $report ""

  # register clock pins only, as the port budgets see them: gates and
  # memories are no sinks of the tree
  puts $report [format "%-16s %8s %8s %8s %8s %8s" clock registers min_ps mean_ps max_ps spread_ps]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {[catch {::clock_arrival::sinks $clock} found] || ![dict size $found]} {
      continue
    }
    dict for {corner pins} $found {
      set times {}
      dict for {pin time} $pins {
        if {[string match */CLK [get_full_name $pin]]} {
          lappend times $time
        }
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "%-16s %8d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
  puts $report ""
  with_output_to_variable text {report_clock_skew -digits 1}
  puts $report $text
  close $report
  puts [exec cat $file]
}
