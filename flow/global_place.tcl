source [file join [file dirname [info script]] setup.tcl]
open_stage 5_scan

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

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
      odb::dbBox_create $region [expr {round($target - $link_region_width * $dbu / 2.0)}] $y0 \
        [expr {round($target + $link_region_width * $dbu / 2.0)}] [expr {$y0 + round($link_region_height * $dbu)}]
      dict set regions $port $region
    }
    [dict get $regions $port] addInst $inst
  }
  puts "link registers held along the runs of [dict size $regions] ports"
}

global_placement -timing_driven -routability_driven -density $place_density \
  -timing_driven_nets_percentage $timing_driven_nets

save_stage 6_global
