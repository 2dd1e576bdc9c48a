source [file join [file dirname [info script]] setup.tcl]
open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core straps at the pitch and width of a set, halfway between its straps,
# from one place to another along the axis of its origin
proc halfway_straps {layer strap from to origin} {
  set pitch [dict get $strap -pitch]
  set offset [expr {[dict get $strap -offset] + $pitch / 2.0}]
  set first [expr {int(ceil(($from - $origin - $offset) / $pitch))}]
  set last [expr {int(floor(($to - $origin - $offset) / $pitch))}]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap -width] -spacing [dict get $strap -spacing] \
    -pitch $pitch -offset [expr {$offset + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}]
}

if {$level eq "ewc_port"} {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 {*}$m5_strap
  add_pdn_stripe -grid core -layer M6 {*}$m6_strap
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # the memories' supply pins run along M4 under the M5 straps
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_cells -halo $memory_halo
  add_pdn_connect -grid memories -layers {M4 M5}
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 {*}$m5_strap
  add_pdn_stripe -grid core -layer M6 {*}$m6_strap
  add_pdn_stripe -grid core -layer M7 {*}$m7_strap

  # the cell buffer memories draw most of the top's current, so M7 straps
  # halfway between the others run over each group
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $memory_cells} {
      regexp {^g_group\\?\[([0-9]+)} [$inst getName] found group
      dict lappend groups $group [$inst getBBox]
    }
  }
  dict for {group boxes} $groups {
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}]
    halfway_straps M7 $m7_strap [expr {$x0 - [dict get $m7_strap -pitch] / 2.0}] $x1 [expr {[$core xMin] / double($dbu)}]
  }

  add_pdn_connect -grid core -layers {M1 M2}
  # the rails cannot reach M6 in one stack of vias (PDN-0179), so sparse M5 straps take them up
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

  # the M7 straps run on over the partitions and join their M6 supply pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_cells
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

  # the grid's halo is a row short of the rows' halo, so that the rail of
  # the last row beside a memory still reaches the M5 straps
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_cells -halo $memory_grid_halo
  add_pdn_stripe -grid memories -layer M5 {*}$m5_memory_strap
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

pdngen
save_stage 4_power
