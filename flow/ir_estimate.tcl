source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_placed"}]
open_stage $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_instance_power_w $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $ir_instance_power_w $master]
  }
}

# every supply pin on the top supply layer feeds the grid along its whole
# length, as the die's bumps or the parent's straps will
proc write_sources {net file} {
  set out [open $file w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::supply_pin_layer} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y0 [expr {[$box yMin] / double($::dbu)}]
        set y1 [expr {[$box yMax] / double($::dbu)}]
        for {set y [expr {$y0 + 0.5}]} {$y < $y1} {set y [expr {$y + $::ir_source_step}]} {
          puts $out [format "%.3f, %.3f, 0.5, %.3f" $x $y $::ir_supply_volts]
          incr count
        }
      }
    }
  }
  close $out
  return $count
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set sources [write_sources $net $build_dir/ir_$name.sources]
  puts "$name: $sources sources"
  analyze_power_grid -net $name -vsrc $build_dir/ir_$name.sources -voltage_file $build_dir/ir_$name.voltage.csv
}
