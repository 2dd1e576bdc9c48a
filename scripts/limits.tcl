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
