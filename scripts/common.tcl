proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# tighter limits for a trial, never looser ones
proc read_limits {defaults} {
  dict for {name value} $defaults {
    set ::$name $value
  }
  if {![info exists ::env(LIMITS)]} {
    return
  }
  if {![file readable $::env(LIMITS)]} {
    error "cannot read $::env(LIMITS)"
  }
  uplevel #0 [list source $::env(LIMITS)]
  dict for {name value} $defaults {
    if {[set ::$name] > $value} {
      error "$::env(LIMITS) sets $name to [set ::$name], above the specification's $value"
    }
  }
  puts "limits from $::env(LIMITS)"
}

# a trial under other limits keeps its own file
proc finish {lines passed failed name} {
  lappend lines "" "$passed passed, $failed failed"
  if {[info exists ::env(LIMITS)]} {
    append name _[file rootname [file tail $::env(LIMITS)]]
  }
  set out [open $::report_dir/$name.txt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  exit [expr {$failed > 0}]
}

# keys of signoff/pending, one a line before its reason
proc pending_keys {} {
  set file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$::root/signoff/pending"}]
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set keys {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+\S} $line -> key]} {
      error "unparsed line in $file: $line"
    }
    lappend keys $key
  }
  close $handle
  return $keys
}

# a miss that signoff/pending lists under every key it needs is reported,
# not failed
proc verdict {ok keys} {
  if {$ok} {
    incr ::passed
    return pass
  }
  set listed [llength $keys]
  foreach key $keys {
    if {$key ni $::pending} {
      set listed 0
    }
  }
  if {$listed} {
    return pending
  }
  incr ::failed
  return FAIL
}

# the timer passes no rising edge through a clock gate whose test enable is
# held at 1, which in shift mode leaves every register behind a gate untimed;
# the test enables are held at 0 instead, so the clock takes the same arcs as
# in functional mode
proc open_clock_gates {} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
  return [llength $gates]
}

proc dict_value {table default args} {
  return [expr {[dict exists $table {*}$args] ? [dict get $table {*}$args] : $default}]
}

proc clock_name {clock} {
  return [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
}

# worst and total setup and hold slack by capturing clock, with paths
# between two clocks counted apart; the table goes to ::lines and the count
# of failing endpoints is returned
proc slack_by_clock {} {
  set table {}
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                    -slack_max 1e5] {
      set end [clock_name [get_property $path endpoint_clock]]
      set start [clock_name [get_property $path startpoint_clock]]
      set clock [expr {$start eq $end || [string match *_fwd_clk $end] ? $end : "$start>$end"}]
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
  lappend ::lines [format "%-24s %10s %12s %6s %10s %12s %6s" clock setup_wns setup_tns ends hold_wns hold_tns ends]
  set negative 0
  foreach clock [lsort [dict keys $table]] {
    set line [list $clock]
    foreach side {max min} {
      set worst [dict_value $table "" $clock $side worst]
      lappend line [expr {$worst eq "" ? "-" : [format %.1f $worst]}] \
        [format %.1f [dict_value $table 0.0 $clock $side total]] [dict_value $table 0 $clock $side failing]
      incr negative [dict_value $table 0 $clock $side failing]
    }
    lappend ::lines [format "%-24s %10s %12s %6d %10s %12s %6d" {*}$line]
  }
  return $negative
}
