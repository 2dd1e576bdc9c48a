source [file join [file dirname [file normalize [info script]]] common.tcl]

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
