source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

read_physical_libraries
read_def $::env(DEF)
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet and cut resistance from the platform's extraction figures, which are
# given per micron of a minimum-width wire; the technology LEF has none
set rc [open $platform_dir/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $line -> name per_um]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$per_um * 1000.0 * [$layer getWidth] / $dbu}]
  } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> name per_cut]} {
    [$tech findLayer $name] setResistance [expr {$per_cut * 1000.0}]
  }
}
close $rc

# macros and partitions by the power that the specification or their own
# sign-off gives, the top's cells by the timer at the default activity
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set partition_mw [expr {[info exists ::env(PARTITION_MW)] ? $::env(PARTITION_MW) : 36.2}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3
  } elseif {$master in $block_cells} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
  }
}
report_power

# with SOURCES=edges each supply pin is cut down to its ends within EDGE_UM
# of the north and south edges, as a grid fed only from the die's edges
if {[info exists ::env(SOURCES)] && $::env(SOURCES) eq "edges"} {
  set reach [expr {round($::env(EDGE_UM) * $dbu)}]
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    set ends {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$box yMin] <= [$die yMin] + $reach} {
          lappend ends [list $layer [$box xMin] [$box yMin] [$box xMax] [expr {min([$box yMax], [$box yMin] + $reach)}]]
        }
        if {[$box yMax] >= [$die yMax] - $reach} {
          lappend ends [list $layer [$box xMin] [expr {max([$box yMin], [$box yMax] - $reach)}] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach end $ends {
      odb::dbBox_create $bpin {*}$end
    }
    $bpin setPlacementStatus FIRM
    puts "[$bterm getName] fed at [llength $ends] pin ends"
  }
}

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/ir"}]
file mkdir $out
set status 0
foreach net {VDD VSS} {
  if {[catch {analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv} message]} {
    puts "FAIL static IR of $net could not run: $message"
    set status 1
  }
}
exit $status
