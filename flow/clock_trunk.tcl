set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $trunk_buffer]
set tap_master [$db findMaster $tap_buffer]
set trunk_cells {}
set trunk_nets {}

# moves a sink to another net, also behind a fixed cell
proc move_sink {iterm net} {
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set fixed [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $objects flag $fixed {
    $object setDoNotTouch $flag
  }
}

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

# a fixed buffer of the trunk at x y, driven by input; returns its output net
proc trunk_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [micron [expr {$x - [$master getWidth] / 2.0 / $::dbu}]] [micron $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend ::trunk_cells $inst
  return $net
}

# repeaters evenly along the way from x0 y0 to x1 y1, down first; returns
# the net that arrives at x1 y1
proc trunk_wire {name input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $::trunk_repeater_distance - 1e-6)))}]
  set net $input
  lappend ::trunk_nets $net
  for {set step 1} {$step < $segments} {incr step} {
    set along [expr {$length * $step / $segments}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [trunk_buffer ${name}_repeater$step $::trunk_master $net $x $y]
    lappend ::trunk_nets $net
  }
  return $net
}

# a node of the one-dimensional H-tree sits midway between its outermost
# leaves, so every leaf lies at the same distance from the root
proc trunk_node {name input x0 y0 leaves} {
  set xs [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set arriving [trunk_wire $name $input $x0 $y0 $x $::trunk_y]
  set net [trunk_buffer $name $::trunk_master $arriving $x $::trunk_y]
  if {[llength $leaves] == 1} {
    return [list [lindex $leaves 0 0] $net]
  }
  set leaves [lsort -real -index 1 $leaves]
  set half [expr {[llength $leaves] / 2}]
  return [concat [trunk_node ${name}_0 $net $x $::trunk_y [lrange $leaves 0 [expr {$half - 1}]]] \
            [trunk_node ${name}_1 $net $x $::trunk_y [lrange $leaves $half end]]]
}

# root, partitions and their clock pins
set root_cell [$block findInst $trunk_root]
set root_net [[$root_cell findITerm Y] getNet]
lassign [[$root_cell findITerm Y] getAvgXY] found root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]
set partition_pins {}
set band_bottom 0
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] in $block_cells} {
    lassign [$iterm getAvgXY] found x y
    lappend partition_pins [list $iterm [expr {$x / double($dbu)}]]
    set band_bottom [expr {max($band_bottom, [[[$iterm getInst] getBBox] yMax] / double($dbu))}]
  }
}
set trunk_y [expr {$band_bottom + $trunk_offset}]

# the multiplexer is weak, so a trunk buffer stands right at its output
set trunk_start [trunk_buffer core_trunk_root $trunk_master $root_net $root_x [expr {$root_y - 1.0}]]
set leaves [trunk_node core_trunk $trunk_start $root_x $root_y $partition_pins]
foreach {iterm net} $leaves {
  move_sink $iterm $net
}
puts "core trunk: [llength $trunk_cells] buffers to [llength $partition_pins] partition pins at y $trunk_y"

# the top's own sinks go to the leaf nearest them, on taps that each serve
# one cell of a grid, so that the trees below them stay shallow; gates and
# registers take taps of their own, because the builder does not balance
# gated branches against the rest
set leaf_xs {}
foreach {iterm net} $leaves {
  lassign [$iterm getAvgXY] found x y
  lappend leaf_xs $net [expr {$x / double($dbu)}]
}
lassign $tap_cell cell_width cell_height
set groups {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst in $trunk_cells} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best ""
  foreach {net leaf_x} $leaf_xs {
    set distance [expr {abs($x - $leaf_x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_x $leaf_x
    }
  }
  set name [$inst getName]
  if {[lsearch -regexp [list $name] $trunk_early_sinks] >= 0} {
    set kind early
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set kind gates
  } else {
    set kind registers
  }
  set column [expr {int(floor(($x - $best_x) / $cell_width))}]
  set row [expr {int(floor(($y - $trunk_y) / $cell_height))}]
  dict lappend groups [list $best $kind $column $row] $iterm
}

set tap_nets {}
set tap_cells {}
dict for {key iterms} $groups {
  lassign $key leaf kind column row
  if {$kind eq "early"} {
    foreach iterm $iterms {
      move_sink $iterm $leaf
    }
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $iterms] / $dbu}]
  set y [expr {$y / [llength $iterms] / $dbu}]
  set column [string map {- m} $column]
  set net [trunk_buffer [regsub {_out$} [$leaf getName] ""]_${kind}_${column}_$row $tap_master $leaf $x $y]
  foreach iterm $iterms {
    move_sink $iterm $net
  }
  lappend tap_nets $net
  lappend tap_cells [$net getName]
}
puts "core trunk: [llength $tap_nets] taps"

# scan_clk runs from its pin to the core multiplexer and from there down a
# copy of the core trunk to every partition's scan_clk pin, so that in shift
# mode a partition's transmit multiplexer gets the clock when its core_clk
# pin does; the cfg multiplexer takes it from the nearest leaf of the copy
if {[info exists scan_trunk_offset]} {
  set scan_port [$block findBTerm $scan_clock_port]
  set scan_net [$scan_port getNet]

  # placement repair buffered scan_clk as a signal, since it is no clock in
  # the functional mode; those buffers go
  set pending [list $scan_net]
  set sinks {}
  set repair_cells {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend repair_cells $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    move_sink $iterm $scan_net
  }
  foreach inst $repair_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set scan_pins {}
  set mux_inputs {}
  foreach iterm [$scan_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend scan_pins [list $iterm [expr {$x / double($dbu)}]]
    } else {
      lappend mux_inputs $iterm
    }
  }
  set port_box [$scan_port getBBox]
  set feed [trunk_wire scan_feed $scan_net [expr {[$port_box xCenter] / double($dbu)}] \
              [expr {[$port_box yCenter] / double($dbu)}] $root_x [expr {$root_y - 2.0}]]
  set scan_start [trunk_buffer scan_trunk_root $trunk_master $feed $root_x [expr {$root_y - 2.0}]]
  set core_y $trunk_y
  set trunk_y [expr {$core_y + $scan_trunk_offset}]
  set scan_leaves [trunk_node scan_trunk $scan_start $root_x $root_y $scan_pins]
  set trunk_y $core_y
  foreach {iterm net} $scan_leaves {
    move_sink $iterm $net
  }
  foreach iterm $mux_inputs {
    if {[$iterm getInst] eq $root_cell} {
      move_sink $iterm $feed
      continue
    }

    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach {pin net} $scan_leaves {
      lassign [$pin getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }

    # the cfg multiplexer takes scan_clk behind delay cells that stand for
    # the way through the core multiplexer and the cfg divider, so that in
    # shift mode the cfg registers keep near the core registers, as in the
    # functional mode; the core trunk itself would carry core_clk to the
    # multiplexer in the functional mode too
    if {[info exists scan_cfg_delay_cells]} {
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      set delay_master [$db findMaster $scan_cfg_delay_buffer]
      for {set step 0} {$step < $scan_cfg_delay_cells} {incr step} {
        set best [trunk_buffer scan_cfg_delay$step $delay_master $best $x $y]
      }
    }
    move_sink $iterm $best
  }
  puts "scan trunk: [llength $scan_pins] partition pins and [llength $mux_inputs] multiplexers"
}

# wide wires on the upper layers for the trunk, which stays over the band
create_ndr -name clock_trunk {*}$trunk_ndr
foreach net [lsort -unique $trunk_nets] {
  $net setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[info commands keep_trunk_layers] ne ""} {
  keep_trunk_layers
}
