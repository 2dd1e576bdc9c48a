source [file join [file dirname [info script]] setup.tcl]
open_stage 7_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design
if {[info exists placement_repair_timing] && $placement_repair_timing} {
  repair_timing -setup -setup_margin 0
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area

# setup slack by capturing clock
set worst {}
set total {}
set failing {}
foreach clock [all_clocks] {
  dict set worst [get_name $clock] 0.0
  dict set total [get_name $clock] 0.0
  dict set failing [get_name $clock] 0
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set clock [get_property $path endpoint_clock]
  set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  if {![dict exists $worst $clock]} {
    dict set worst $clock 0.0
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  set slack [get_property $path slack]
  dict set worst $clock [expr {min([dict get $worst $clock], $slack)}]
  dict set total $clock [expr {[dict get $total $clock] + $slack}]
  dict incr failing $clock
}
set report [open $build_dir/8_placed.timing.txt w]
puts $report [format "%-24s %10s %12s %9s" clock wns_ps tns_ps endpoints]
foreach clock [lsort [dict keys $worst]] {
  puts $report [format "%-24s %10.1f %12.1f %9d" $clock [dict get $worst $clock] [dict get $total $clock] [dict get $failing $clock]]
}
close $report
puts [exec cat $build_dir/8_placed.timing.txt]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded

save_stage 8_placed
