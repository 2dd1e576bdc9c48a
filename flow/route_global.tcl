source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set ::clock_tree_built 1
open_stage 9_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# routes
global_route -verbose -congestion_report_file $build_dir/10_groute_congestion.rpt \
  {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
estimate_parasitics -global_routing
report_stage 10_groute_routed

# repair on the routed wires, then route what the repair changed
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [level_hold_margin]
global_route -start_incremental
repair_design_with_scan_enable
if {[info exists route_hold_repair] && !$route_hold_repair} {
  repair_timing -setup -setup_margin $setup_margin
} else {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}[level_hold_args]
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/10_groute_congestion.rpt

estimate_parasitics -global_routing
report_stage 10_groute
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

# netlist and routed estimates of the stage, for timing through the hierarchy
# before detailed routing
write_verilog $build_dir/10_groute.v
estimate_parasitics -global_routing -spef_file $build_dir/10_groute.spef

save_stage 10_groute
