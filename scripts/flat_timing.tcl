set lines {}
set failed 0

proc dict_value {table default args} {
  return [expr {[dict exists $table {*}$args] ? [dict get $table {*}$args] : $default}]
}

proc clock_name {clock} {
  return [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
}

# paths between two clocks count apart from those within one
proc path_group {path} {
  set end [clock_name [get_property $path endpoint_clock]]
  set start [clock_name [get_property $path startpoint_clock]]
  return [expr {$start eq $end || [string match *_fwd_clk $end] ? $end : "$start>$end"}]
}

set status [catch {
  source [file join [file dirname [file normalize [info script]]] open_flat.tcl]
  set waived [expr {"flat_timing" in [pending_keys]}]

  set title "flat timing of $top"
  if {[llength $copies]} {
    append title " with [llength $copies] copies of $block"
  }
  if {!$annotated} {
    append title ", top wires not annotated"
  }
  lappend lines "$title, $mode at $corner_name"

  set table {}
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                    -slack_max 1e5] {
      set clock [path_group $path]
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        continue
      }
      dict set table $clock $side worst [expr {min([dict_value $table 1e9 $clock $side worst], $slack)}]
      if {$slack < 0} {
        dict set table $clock $side total [expr {[dict_value $table 0.0 $clock $side total] + $slack}]
        dict set table $clock $side failing [expr {[dict_value $table 0 $clock $side failing] + 1}]
      }
    }
  }
  if {![dict size $table]} {
    error "no timed paths"
  }
  lappend lines [format "%-24s %10s %12s %6s %10s %12s %6s" clock setup_wns setup_tns ends hold_wns hold_tns ends]
  set negative 0
  foreach clock [lsort [dict keys $table]] {
    set line [list $clock]
    foreach side {max min} {
      set worst [dict_value $table "" $clock $side worst]
      lappend line [expr {$worst eq "" ? "-" : [format %.1f $worst]}] \
        [format %.1f [dict_value $table 0.0 $clock $side total]] [dict_value $table 0 $clock $side failing]
      incr negative [dict_value $table 0 $clock $side failing]
    }
    lappend lines [format "%-24s %10s %12s %6d %10s %12s %6d" {*}$line]
  }
  lappend lines ""
  if {!$negative} {
    lappend lines "pass no negative slack"
  } elseif {$waived} {
    lappend lines "pending $negative endpoints of negative slack, listed as flat_timing"
  } else {
    lappend lines "FAIL $negative endpoints of negative slack"
    incr failed
  }

  # worst path of each kind for the record
  with_output_to_variable text {report_checks -path_delay max -format full_clock_expanded -digits 1}
  lappend lines "" $text
  with_output_to_variable text {report_checks -path_delay min -format full_clock_expanded -digits 1}
  lappend lines $text
} message]

if {$status} {
  puts [join $lines \n]
  puts "FAIL flat timing could not run: $message"
  exit 1
}
set name flat_timing_${top}_${mode}_$corner
if {!$annotated} {
  append name _unannotated
}
set out [open $report_dir/$name.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$failed > 0}]
