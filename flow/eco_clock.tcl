# the slow and the fast corner in one session, each a mode of its own, on
# the routed wires as the kit's extraction rules read them, cut resistances
# included, which the router's own extraction leaves out
set ::env(CORNERS) "slow fast"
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
read_corner_modes {func}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set this_stage [expr {[info exists ::env(THIS_STAGE)] ? $::env(THIS_STAGE) : "11_eco"}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the middle of the early and the late arrival of the core clock's rising
# edge at each corner, which the port budgets and the clock check take
proc arrivals_of {pin} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ func_(\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] tag corner]} {
        dict lappend found $corner [$path arrival]
      }
    }
    $paths finish
  }
  if {[dict size $found] != [llength $::corners]} {
    return {}
  }
  return [lmap corner $::corners {
    set times [dict get $found $corner]
    expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
  }]
}
set corner_indices [lsearch -all $corners *]

# the top's own registers of the core clock, their arrivals and the cells
# that drive their clock pins
set arrivals {}
set register_leaves {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set name [get_name [$pin instance]]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^(ICG|fakeregfile)} [[$inst getMaster] getName]]} {
    continue
  }
  set times [arrivals_of $pin]
  if {![llength $times]} {
    continue
  }
  dict set arrivals $name $times
  set driver [driver_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  if {$driver ne ""} {
    dict set register_leaves $name $driver
  }
}
set means {}
foreach index $corner_indices {
  lappend means [expr {[tcl::mathop::+ {*}[lmap times [dict values $arrivals] {lindex $times $index}]] / \
                         [dict size $arrivals]}]
}
puts [format "core_clk registers: %d, mean arrival %.1f ps slow, %.1f ps fast" [dict size $arrivals] {*}$means]

# registers on the paths of the core clock's ports: the first behind each
# input and the last ahead of each output
set port_registers {}
foreach port [get_ports $eco_input_ports] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set name [get_name [$pin instance]]
    if {[dict exists $arrivals $name]} {
      dict set port_registers $name 1
    }
  }
}
foreach port [get_ports $eco_output_ports] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set name [get_name [$pin instance]]
    if {[dict exists $arrivals $name]} {
      dict set port_registers $name 1
    }
  }
}
puts "port registers: [dict size $port_registers]"

# the middle of each leaf's port registers at each corner, and their count
set leaf_ranges {}
set leaf_counts {}
dict for {name flag} $port_registers {
  if {![dict exists $register_leaves $name]} {
    continue
  }
  set driver [dict get $register_leaves $name]
  set times [dict get $arrivals $name]
  if {[dict exists $leaf_ranges $driver]} {
    dict set leaf_ranges $driver [lmap range [dict get $leaf_ranges $driver] time $times {
      lassign $range low high
      list [expr {min($low, $time)}] [expr {max($high, $time)}]
    }]
    dict incr leaf_counts $driver
  } else {
    dict set leaf_ranges $driver [lmap time $times {list $time $time}]
    dict set leaf_counts $driver 1
  }
}
proc middle {range index} {
  lassign [lindex $range $index] low high
  return [expr {($low + $high) / 2.0}]
}

# the delays move the mean, so the aim is worked out again a few times,
# from the shift that each leaf needs at the slow corner and about half of
# it at the fast one
set targets $means
for {set round 0} {$round < 4} {incr round} {
  set moved [lmap index $corner_indices {expr {0.0}}]
  dict for {driver range} $leaf_ranges {
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set sinks [dict get $leaf_counts $driver]
    } else {
      set sinks [expr {[llength [[$driver getNet] getITerms]] - 1}]
    }
    set shift [expr {max(0.0, [lindex $targets 0] - [middle $range 0])}]
    set moved [lmap total $moved index $corner_indices {
      expr {$total + $shift * $sinks * ($index == 0 ? 1.0 : 0.5)}
    }]
  }
  set targets [lmap mean $means shift $moved {expr {$mean + $shift / [dict size $arrivals]}}]
}

# delay cells after the leaf's driver, the last of the driver's own type
# (a buffer where the driver is a clock gate) so that the registers see the
# same driver; the number of cells is the one that leaves the larger of the
# two corners' distances from the aim least, read at that last cell's
# output on estimates of the new and changed nets
set delay_master [$db findMaster $eco_delay_buffer]
set chains {}

proc add_delay_cell {chain} {
  upvar #0 chains chains
  lassign [dict get $chains $chain] driver leaf offsets before cells
  set net [$driver getNet]
  set count [llength $cells]
  $driver disconnect
  set cell [odb::dbInst_create $::block $::delay_master ${chain}_delay$count]
  $cell setLocation {*}[$leaf getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm Y] connect $net
  set input [odb::dbNet_create $::block ${chain}_net$count]
  $input setSigType CLOCK
  [$cell findITerm A] connect $input
  $driver connect $input
  dict set chains $chain [list $driver $leaf $offsets $before [concat $cells [list $cell]]]
}

proc remove_delay_cell {chain} {
  upvar #0 chains chains
  lassign [dict get $chains $chain] driver leaf offsets before cells
  set cell [lindex $cells end]
  set input [$driver getNet]
  set output [[$cell findITerm Y] getNet]
  $driver disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $input
  $driver connect $output
  dict set chains $chain [list $driver $leaf $offsets $before [lrange $cells 0 end-1]]
}

# each corner's signed distance of a chain's registers from the aim, and
# the larger of the two distances
proc chain_deviation {chain} {
  lassign [dict get $::chains $chain] driver leaf offsets before cells
  set now [arrivals_of [get_pins ${chain}_out/Y]]
  return [lmap offset $offsets start $before time $now {expr {$offset + $time - $start}}]
}

proc largest {deviation} {
  return [tcl::mathfunc::max {*}[lmap value $deviation {expr {abs($value)}}]]
}

# The other registers of a buffer leaf go to a copy of the leaf beside it,
# on the leaf's own input, so that the delay reaches only the port
# registers and no path inside the top gains the chain's delay as skew. A
# leaf that gates its clock keeps every register behind the chain
proc split_leaf {chain leaf load_net} {
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    return
  }
  set others {}
  foreach iterm [$load_net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $::port_registers [[$iterm getInst] getName]]} {
      lappend others $iterm
    }
  }
  if {![llength $others]} {
    return
  }
  set copy [odb::dbInst_create $::block [$leaf getMaster] ${chain}_direct]
  $copy setLocation {*}[$leaf getLocation]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $::block ${chain}_direct_net]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $net
  }
}

# a chain's leaf copy goes again with the chain, its registers back on the
# leaf
proc join_leaf {chain load_net} {
  set copy [$::block findInst ${chain}_direct]
  if {$copy eq "NULL"} {
    return
  }
  set net [[$copy findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $load_net
    }
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $net
}

# an early chain takes cells while that helps; a late one gives up the cell
# next to its driver where the delay of that cell, read across it, leaves
# the chain nearer the aim, so that no placed cell is taken out and put
# back elsewhere
proc settle_chain {chain} {
  set changed 0
  set deviation [chain_deviation $chain]
  if {[lindex $deviation 0] < 0} {
    while {[llength [lindex [dict get $::chains $chain] 4]] < $::eco_most_delay_cells} {
      add_delay_cell $chain
      set longer [chain_deviation $chain]
      if {[largest $longer] >= [largest $deviation]} {
        remove_delay_cell $chain
        break
      }
      set deviation $longer
      set changed 1
    }
    return $changed
  }
  while {[llength [set cells [lindex [dict get $::chains $chain] 4]]]} {
    set cell [lindex $cells end]
    set delay [lmap input [arrivals_of [get_pins [$cell getName]/A]] output [arrivals_of [get_pins [$cell getName]/Y]] {
      expr {$output - $input}}]
    set shorter [lmap value $deviation step $delay {expr {$value - $step}}]
    if {[largest $shorter] >= [largest $deviation]} {
      break
    }
    remove_delay_cell $chain
    set deviation [chain_deviation $chain]
    set changed 1
  }
  return $changed
}

# a chain of an earlier round is taken up again where it stands
proc chain_of_driver {driver} {
  set cell [$driver getInst]
  if {![regexp {^(eco_clock_[0-9]+)_out$} [$cell getName] found chain]} {
    return ""
  }
  set cells {}
  set net [[$cell findITerm A] getNet]
  while {1} {
    set source [driver_of $net]
    set inst [$source getInst]
    if {![string match ${chain}_delay* [$inst getName]]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  foreach inst [concat [list $cell] $cells] {
    $inst setDoNotTouch 0
  }
  [$source getInst] setDoNotTouch 0
  return [list $chain $source $cells]
}

global_route -start_incremental
set first_counts {}
set index 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_clock_([0-9]+)_out$} [$inst getName] found number]} {
    set index [expr {max($index, $number + 1)}]
  }
}
dict for {driver range} $leaf_ranges {
  set offsets [lmap target $targets corner $corner_indices {expr {[middle $range $corner] - $target}}]
  set leaf [$driver getInst]
  set leaf_name [get_name [get_cells [$leaf getName]]]
  set output_pin [[$driver getMTerm] getName]
  set before [arrivals_of [get_pins [$leaf getName]/$output_pin]]
  set earlier [chain_of_driver $driver]
  if {$earlier ne ""} {
    lassign $earlier chain source cells
    dict set chains $chain [list $source [$source getInst] $offsets $before $cells]
    dict set first_counts $chain [llength $cells]
    if {[settle_chain $chain]} {
      puts [format "leaf %s: %d port registers %.1f ps and %.1f ps from the aim, chain %s changed" $leaf_name \
        [dict get $leaf_counts $driver] {*}$offsets $chain]
    }
    continue
  }
  if {-[lindex $offsets 0] < $eco_least_shift} {
    puts [format "leaf %s: %d port registers %.1f ps and %.1f ps from the aim, left as they are" $leaf_name \
      [dict get $leaf_counts $driver] {*}$offsets]
    continue
  }
  set load_net [$driver getNet]
  $leaf setDoNotTouch 0
  $load_net setDoNotTouch 0
  $driver disconnect

  set chain eco_clock_$index
  incr index
  set last_master [$leaf getMaster]
  if {![string match BUF* [$last_master getName]]} {
    set last_master [$db findMaster $eco_leaf_buffer]
  }
  set last [odb::dbInst_create $block $last_master ${chain}_out]
  $last setLocation {*}[$leaf getLocation]
  $last setPlacementStatus PLACED
  [$last findITerm Y] connect $load_net
  set input [odb::dbNet_create $block ${chain}_net]
  $input setSigType CLOCK
  [$last findITerm A] connect $input
  $driver connect $input
  split_leaf $chain $leaf $load_net
  dict set chains $chain [list $driver $leaf $offsets $before {}]
  settle_chain $chain
  puts [format "leaf %s: %d port registers %.1f ps and %.1f ps from the aim, chain %s" $leaf_name \
    [dict get $leaf_counts $driver] {*}$offsets $chain]
}

# only the new cells move; the chains are then read again on their placed
# cells, where the wires between them add delay, and cut or lengthened
proc place_new_cells {} {
  set fixed {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_clock_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach chain [dict keys $chains] {
    incr changed [settle_chain $chain]
  }
  puts "clock balance, pass $pass: $changed chains changed"
  if {!$changed} {
    break
  }
  place_new_cells
}

# the copy of the leaf drives the registers over the leaf's own wires,
# which slow it less at SS than at FF, so a new chain with no delay cell
# that leaves its registers farther from the aim than the leaf did comes out
foreach chain [dict keys $chains] {
  lassign [dict get $chains $chain] driver leaf offsets before cells
  if {[dict exists $first_counts $chain] || [llength $cells]} {
    continue
  }
  set deviation [chain_deviation $chain]
  if {[largest $deviation] < [largest $offsets]} {
    continue
  }
  set last [$block findInst ${chain}_out]
  set load_net [[$last findITerm Y] getNet]
  set input [$driver getNet]
  $driver disconnect
  odb::dbInst_destroy $last
  odb::dbNet_destroy $input
  $driver connect $load_net
  join_leaf $chain $load_net
  dict unset chains $chain
  puts [format "%s taken out: %.1f ps and %.1f ps from the aim with it, %.1f ps and %.1f ps without" $chain \
    {*}$deviation {*}$offsets]
}

set cell_count 0
set changed_nets {}
set changed_chains 0
dict for {chain record} $chains {
  lassign $record driver leaf offsets before cells
  incr cell_count [expr {[llength $cells] + 1}]
  set last [$block findInst ${chain}_out]
  set copy [$block findInst ${chain}_direct]
  foreach cell [concat [list $last $leaf] $cells [expr {$copy eq "NULL" ? {} : [list $copy]}]] {
    $cell setDoNotTouch 1
  }
  if {[dict exists $first_counts $chain] && [dict get $first_counts $chain] == [llength $cells]} {
    continue
  }
  incr changed_chains
  lappend changed_nets [[$last findITerm Y] getNet] [$driver getNet]
  if {$copy ne "NULL" && ![dict exists $first_counts $chain]} {
    lappend changed_nets [[$copy findITerm Y] getNet] [[$copy findITerm A] getNet]
  }
  foreach cell $cells {
    lappend changed_nets [[$cell findITerm Y] getNet]
  }
  puts [format "%s: %d delay cells, %.1f ps and %.1f ps from the aim" $chain [llength $cells] {*}[chain_deviation $chain]]
}
puts "clock balance: $changed_chains chains new or changed"
puts [format "clock balance: %d cells on %d leaves, port registers aimed at %.1f ps slow and %.1f ps fast" \
  $cell_count [dict size $chains] {*}$targets]

foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/${this_stage}_drc.rpt \
  {*}[expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
set markers_left [finish_route]
puts "router markers left after the clock balance: $markers_left"
detailed_route -check_only -output_drc $build_dir/${this_stage}_drc.rpt
save_stage $this_stage
