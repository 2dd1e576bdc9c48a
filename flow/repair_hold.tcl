source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
open_stage $stage

# hold at one corner and in one mode a session, because a session with both
# corners mixes their latencies on the forwarded clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set hold_margin [level_hold_margin]

switch -glob $stage {
  9_* {
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $hold_margin {*}[level_hold_args]
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
  }
  10_* {
    global_route
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin {*}[level_hold_args]
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  11_* {
    # detailed routes are repaired and routed again by the hook
    source $::env(POST_DETAIL_ROUTE_TCL)
  }
}

# the database and DEF before extraction, which drops the router's patches
save_stage $stage
if {[string match 11_* $stage]} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
}
report_stage ${stage}_${corner}_$mode
