source [file join [file dirname [info script]] setup.tcl]

read_physical_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
if {$block_cells eq ""} {
  # width from the netlist: scan twins, then the allowance for taps and
  # placement repair, then the memories, at the target utilization
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]
        && ![regexp {(^|[./])meta($|[$\[._])} [$inst getName]]} {
      set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core_height [expr {$die_height - 2 * $core_margin}]
  set core_area [expr {($cell_area * $placement_growth + $macro_area) / ($target_utilization / 100.0)}]
  set width [snap_up [expr {$core_area / $core_height + 2 * $core_margin}] 0.432]
  if {[info exists die_width]} {
    set width $die_width
  }
  set height $die_height
  puts [format "cells %.1f um2 with scan twins, memories %.1f um2" $cell_area $macro_area]
} else {
  # the partition row sets the width and the link band the height
  set partition [[ord::get_db] findMaster [lindex $block_cells 0]]
  set partition_width [expr {[$partition getWidth] / double($dbu)}]
  set partition_height [expr {[$partition getHeight] / double($dbu)}]
  set half [expr {$edge_margin + $partitions_west * $partition_width \
                  + ($partitions_west - 1) * $partition_channel + $keepout_gap + $keepout_width / 2.0}]
  set width [expr {2 * [snap_up $half 0.432]}]
  set height [snap_up [expr {$partition_bottom + $partition_height + $band_height}] 2.16]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um" $width $height]

# pll keep-out, closed to cells and to every metal and cut layer
if {[info exists keepout_width]} {
  set keepout [list [expr {($width - $keepout_width) / 2.0}] 0 [expr {($width + $keepout_width) / 2.0}] $keepout_height]
  lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
  }
  # rows in the keep-out would still take taps
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      set site [$row getSite]
      set name [$row getName]
      set orient [$row getOrient]
      set row_y [$box yMin]
      set site_width [$site getWidth]
      set row_x0 [$box xMin]
      set row_x1 [$box xMax]
      odb::dbRow_destroy $row
      set west [expr {($x0 - $row_x0) / $site_width}]
      if {$west > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west $site_width
      }
      set east_x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $site_width)) * $site_width}]
      set east [expr {($row_x1 - $east_x) / $site_width}]
      if {$east > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east $site_width
      }
    }
  }
  puts "keep-out $keepout"
}

save_stage 1_floorplan
