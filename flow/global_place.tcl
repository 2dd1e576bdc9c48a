source [file join [file dirname [info script]] setup.tcl]
open_stage 5_scan

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# the clock multiplexer stands at its clock pin, so that the tree starts there
if {[info exists clock_root_cells]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {pin pattern} $clock_root_cells {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set row [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set x0 [[$row getBBox] xMin]
    set x [expr {$x0 + round(([$box xCenter] - $x0) / double($site)) * $site}]
    set core [$block getCoreArea]
    set y [expr {[$box yCenter] > [$core yCenter] ? [$core yMax] - round(1.08 * $dbu) : [$core yMin]}]
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }
    }
  }
}

# registers that meet east-edge pins are held near them
if {[info exists east_registers]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block east_edge]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$core xMax] - round($east_region_width * $dbu)}] \
    [expr {[$core yMax] - round($band_height * $dbu)}] [$core xMax] [$core yMax]
  set held 0
  foreach inst [$block getInsts] {
    if {[regexp $east_registers [$inst getName]]} {
      $region addInst $inst
      incr held
    }
  }
  puts "$held cells held at the east edge"
}

# The link registers pack against their region's edges, and where an edge
# fell on a pair of M5 straps their pins could only be reached across the
# straps' via stacks, which left the router's last shorts. A region's edges
# therefore lie midway between two pairs of straps.
proc between_straps {x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set xs {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]
            && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set gaps {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    if {$right - $left > [$block getDbUnitsPerMicron]} {
      lappend gaps [expr {($left + $right) / 2}]
    }
  }
  set result {}
  foreach x [list $x0 $x1] {
    set best [lindex $gaps 0]
    foreach gap $gaps {
      if {abs($gap - $x) < abs($best - $x)} {
        set best $gap
      }
    }
    lappend result $best
  }
  return $result
}

# each link's pipeline register sits along the run from the cell buffers to
# its partition, low in the band, where the two halves fit their budgets
if {[info exists link_registers]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {[[$block getDieArea] xMax] / 2.0}]
  set regions {}
  foreach inst [$block getInsts] {
    if {![regexp $link_registers [$inst getName] -> port]} {
      continue
    }
    if {![dict exists $regions $port]} {
      set partition [[$block findInst u_port$port] getBBox]
      set end [expr {([$partition xMin] + [$partition xMax]) / 2.0}]
      set target [expr {$middle + $link_register_share * ($end - $middle)}]
      set region [odb::dbRegion_create $block link_$port]
      $region setRegionType INCLUSIVE
      set y0 [expr {[$partition yMax] + round($link_region_offset * $dbu)}]
      set y1 [expr {$y0 + round($link_region_height * $dbu)}]
      lassign [between_straps [expr {$target - $link_region_width * $dbu / 2.0}] \
        [expr {$target + $link_region_width * $dbu / 2.0}] $y0 $y1] x0 x1
      odb::dbBox_create $region $x0 $y0 $x1 $y1
      dict set regions $port $region
    }
    [dict get $regions $port] addInst $inst
  }
  puts "link registers held along the runs of [dict size $regions] ports"
}

# band pipeline stages: the stages of a port stand at even steps from the
# east-edge registers towards the partition's control pins, with a shorter
# last step, because the partition takes most of that cycle for itself; each
# port has a lane of its own, and the synchronizers that meet those pins
# stand just above them
if {[info exists band_stage_registers]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set east [expr {[$core xMax] - round($east_region_width * $dbu / 2.0)}]

  set stages {}
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {direction pattern} $band_stage_registers {
      if {[regexp $pattern $name -> port stage]} {
        dict lappend members [list $port $direction $stage] $inst
        if {$direction ne "partition" && (![dict exists $stages $port] || [dict get $stages $port] < $stage)} {
          dict set stages $port $stage
        }
        break
      }
    }
  }

  set regions {}
  dict for {key insts} $members {
    lassign $key port direction stage
    set partition [$block findInst u_port$port]
    set pins {}
    foreach iterm [$partition getITerms] {
      if {[regexp $band_pin_pattern [[$iterm getMTerm] getName]]} {
        lappend pins [[$iterm getBBox] xCenter]
      }
    }
    set pin_x [expr {[tcl::mathop::+ {*}$pins] / double([llength $pins])}]
    set depth [expr {[dict exists $stages $port] ? [dict get $stages $port] : 0}]
    set top [[$partition getBBox] yMax]
    if {$direction eq "partition"} {
      set region_name band_${port}_pins
      set x $pin_x
      set y0 [expr {$top + round($band_partition_offset * $dbu)}]
    } else {
      set share [expr {$direction eq "forward" ? $stage : $depth + 1 - $stage}]
      set region_name band_${port}_$share
      set x [expr {$east + ($pin_x - $east) * $share / ($depth + $band_last_share)}]
      set y0 [expr {$top + round(($band_stage_offset + $port * $band_stage_pitch) * $dbu)}]
    }
    if {![dict exists $regions $region_name]} {
      set region [odb::dbRegion_create $block $region_name]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region [expr {round($x - $band_region_width * $dbu / 2.0)}] $y0 \
        [expr {round($x + $band_region_width * $dbu / 2.0)}] [expr {$y0 + round($band_region_height * $dbu)}]
      dict set regions $region_name $region
    }
    foreach inst $insts {
      [dict get $regions $region_name] addInst $inst
    }
  }
  puts "band registers held in [dict size $regions] regions"
}

# each lane's output registers, the cells between them and its pins and its
# forwarded clock cells in one cluster over those pins
if {[info exists lane_cluster_rows]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set lane 0} {$lane < 4} {incr lane} {
    set xs {}
    set members {}
    foreach bterm [$block getBTerms] {
      if {![regexp "^lane${lane}_" [$bterm getName]]} {
        continue
      }
      lappend xs [[$bterm getBBox] xCenter]
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend members [$iterm getInst]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {[string match "u_lane_tx.u_lane${lane}.lane_data*" [$inst getName]]
          || [string match "u_lane_tx.u_lane${lane}.u_fwd_clk.*" [$inst getName]]} {
        lappend members $inst
      }
    }
    set margin [expr {round($lane_cluster_margin * $dbu)}]
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [$core yMin] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[$core yMin] + $lane_cluster_rows * $row_height}]
    foreach inst [lsort -unique $members] {
      $region addInst $inst
    }
    puts "lane $lane: [llength [lsort -unique $members]] cells in its cluster"
  }
}

global_placement -timing_driven -routability_driven -density $place_density \
  -timing_driven_nets_percentage $timing_driven_nets

save_stage 6_global
