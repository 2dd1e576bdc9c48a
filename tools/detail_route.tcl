# repair on extracted wires, with the changed nets routed again; a round
# that makes timing worse is taken back
repair_routed_timing -rounds 3 -more_rounds \
  -setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}] \
  -hold_margin [level_hold_margin] \
  {*}[expr {[llength [level_hold_args]] ? [list -hold_args [level_hold_args]] : {}}] \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]

# the repair rounds route again and can leave markers of their own, so the
# last ones are mended on the final wires and the report is written anew
# from them, for the route gate to read
set markers_left [finish_route]
puts "router markers left after the repair rounds: $markers_left"
detailed_route -check_only -output_drc $::build_dir/11_droute_drc.rpt
