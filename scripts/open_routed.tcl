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

set root [file dirname [file dirname [file normalize [info script]]]]
foreach {name value} [list LEVEL ewc_port BUILD_DIR $root/build/ewc_port SDC $root/constraints/ewc_port.sdc] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(BUILD_DIR)/final.def"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $def $spef $::env(SDC)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
read_limits $limits

source $root/flow/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set report_dir $build_dir/reports
file mkdir $report_dir

read_physical_libraries
read_def $def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# the extractor leaves the timer without parasitics, so they go through a
# SPEF of this session's own
if {$spef eq ""} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $report_dir/${report_name}_$corner.spef
  write_spef $spef
}
read_spef $spef
