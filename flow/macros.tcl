source [file join [file dirname [info script]] setup.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_fixed {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$::block findInst $name] setPlacementStatus LOCKED
  puts [format "%-40s %9.3f %8.3f %s" $name $x $y $orient]
}

if {$level eq "ewc_port"} {
  # one replay memory a lane, above that lane's output registers; signal
  # pins face the middle, where the flit logic and the tx clock pin sit
  set memories [instances_of fakeram7_128x64]
  set master [[ord::get_db] findMaster fakeram7_128x64]
  set memory_width [expr {[$master getWidth] / double($dbu)}]
  set lane_pitch [expr {($core_x1 - $core_x0) / 4.0}]
  # 2.16 um puts the row edge on the M4 track grid too, so the memory pins get access points
  set y [snap [expr {$core_y0 + $lane_cluster_height}] 2.16]
  foreach name $memories lane {0 1 2 3} {
    set centre [expr {$core_x0 + ($lane + 0.5) * $lane_pitch}]
    set x [snap [expr {$centre - $memory_width / 2.0}] 0.432]
    set orient [expr {$lane < 2 ? "MY" : "R0"}]
    place_fixed $name $x $y $orient
  }
} else {
  # partitions in port order along the south edge, four each side of the keep-out
  set partitions [instances_of [lindex $block_cells 0]]
  set master [[ord::get_db] findMaster [lindex $block_cells 0]]
  set partition_width [expr {[$master getWidth] / double($dbu)}]
  set partition_height [expr {[$master getHeight] / double($dbu)}]
  set middle [expr {$die_x1 / 2.0}]
  set east_start [expr {$middle + $keepout_width / 2.0 + $keepout_gap}]
  set west_start [expr {$middle - $keepout_width / 2.0 - $keepout_gap \
                        - $partitions_west * $partition_width - ($partitions_west - 1) * $partition_channel}]
  foreach name $partitions port {0 1 2 3 4 5 6 7} {
    set start [expr {$port < $partitions_west ? $west_start : $east_start}]
    set slot [expr {$port % $partitions_west}]
    set x [snap [expr {$start + $slot * ($partition_width + $partition_channel)}] 0.432]
    place_fixed $name $x $partition_bottom R0
  }

  # the strips between the outer partitions and the die edge are too narrow
  # for cells and their wires, so they lose their rows after the taps are in
  set first [[$block findInst [lindex $partitions 0]] getBBox]
  set last [[$block findInst [lindex $partitions end]] getBBox]
  set strip_top [expr {[$first yMax] + round($memory_halo * $dbu)}]
  set strips [list [list [$die xMin] [$first xMin]] [list [$last xMax] [$die xMax]]]

  # cell buffer groups under the crossbar pins, group 0 west and group 1 east
  # of the middle; each pair of memories faces one shared pin channel
  set memories [instances_of fakeregfile_128x64]
  set master [[ord::get_db] findMaster fakeregfile_128x64]
  set memory_width [expr {[$master getWidth] / double($dbu)}]
  set memory_height [expr {[$master getHeight] / double($dbu)}]
  set per_group [expr {[llength $memories] / 2}]
  set pair_width [expr {2 * $memory_width + $memory_pair_channel}]
  set pair_pitch [expr {$pair_width + 2 * $memory_halo}]
  set group_width [expr {$per_group / 2 * $pair_pitch - 2 * $memory_halo}]
  # on the M4 track grid as well as on a row, so the memory pins get access points
  set y [snap [expr {$core_y1 - $memory_north_margin - $memory_height}] 2.16]
  set group_gap [expr {2 * $memory_pair_channel}]
  foreach group {0 1} {
    set group_x [expr {$group == 0 ? $middle - $group_gap / 2.0 - $group_width : $middle + $group_gap / 2.0}]
    for {set bank 0} {$bank < $per_group} {incr bank} {
      set name [lindex $memories [expr {$group * $per_group + $bank}]]
      set pair_x [expr {$group_x + ($bank / 2) * $pair_pitch}]
      if {$bank % 2 == 0} {
        set x [snap $pair_x 0.432]
        set orient MY
      } else {
        set x [snap [expr {$pair_x + $memory_width + $memory_pair_channel}] 0.432]
        set orient R0
      }
      place_fixed $name $x $y $orient
    }
  }
}

# taps, with rows kept clear of every macro by its halo; at the top the
# partitions' south side keeps all its rows but the one that abuts the
# partition, whose rail would lie on the partition's own M1 and M2
proc cut_rows_in {x0 y0 x1 y1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$box yMin]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set west [expr {max(0, ($x0 - $row_x0) / $site_width)}]
    if {$west > 0} {
      odb::dbRow_create $::block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west $site_width
    }
    set east_x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $site_width)) * $site_width}]
    set east [expr {($row_x1 - $east_x) / $site_width}]
    if {$east > 0} {
      odb::dbRow_create $::block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east $site_width
    }
  }
}

set row_halo_y $memory_halo
if {$block_cells ne ""} {
  set halo [expr {round($memory_halo * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set south [expr {[$box yMin] - ([[$inst getMaster] getName] in $block_cells ? $row_height : $halo)}]
    cut_rows_in [expr {[$box xMin] - $halo}] $south [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
  set row_halo_y 0
}
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $memory_halo -halo_width_y $row_halo_y

if {[info exists strips]} {
  foreach strip $strips {
    lassign $strip x0 x1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] <= $strip_top} {
        odb::dbRow_destroy $row
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] <= $strip_top} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

save_stage 2_macros
