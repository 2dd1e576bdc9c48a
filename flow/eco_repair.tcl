# every corner of both modes in one session, so that hold repair in either
# mode keeps setup in the functional one
set ::env(CORNERS) "slow typical fast"
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set ::clock_tree_built 1

read_db $build_dir/$::env(FROM_STAGE).odb
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}
read_spef -name routed $build_dir/$::env(FROM_STAGE).rc.spef
read_corner_modes {func shift}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
report_stage $::env(FROM_STAGE)_rc

set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

global_route -start_incremental
array set standing {}
foreach inst [$block getInsts] {
  set standing([$inst getName]) 1
}

# hold buffers that the repairs at the tree put on the input ports' paths,
# which the balanced clock no longer needs in full, come out; the repair
# below pads each path again as far as every corner of both modes allows
set removed {}
if {![info exists eco_input_ports]} {
  set eco_input_ports {}
}
foreach port [expr {[llength $eco_input_ports] ? [get_ports $eco_input_ports] : {}}] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set net [[$block findBTerm [get_name $port]] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend removed [$inst getName]
    }
    set net [[$inst findITerm Y] getNet]
  }
}
puts "hold buffers taken off the input paths: [llength $removed]"
if {[llength $removed]} {
  remove_buffers [get_cells $removed]
}

# the hold cells are SLVT buffers, whose delay at FF is a larger part of
# that at SS than an RVT buffer's, so that one input path can meet hold at
# FF and in shift mode and still setup at SS
set own_hold_buffers [info exists eco_hold_buffers]
if {$own_hold_buffers} {
  set_dont_use [get_lib_cells $eco_hold_dont_use]
  unset_dont_use [get_lib_cells $eco_hold_buffers]
}
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_timing -hold -setup_margin $setup_margin -hold_margin [level_hold_margin] {*}[level_hold_args]
if {$own_hold_buffers} {
  set_dont_use [get_lib_cells $eco_hold_buffers]
}
puts [format "after the repair: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_stage $::env(FROM_STAGE)_repaired

# only the new cells move; every net whose pins changed is routed again
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists standing([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/11_repair_drc.rpt \
  {*}[expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
set markers_left [finish_route]
puts "router markers left after the repair: $markers_left"
detailed_route -check_only -output_drc $build_dir/11_repair_drc.rpt
save_stage 11_repair
