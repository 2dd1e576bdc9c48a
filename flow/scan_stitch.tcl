source [file join [file dirname [info script]] setup.tcl]
open_stage 6_global

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port or register at the root of a register's clock, through
# buffers, inverters, clock gates and the functional leg of clock muxes
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [$cell getName]
    }
    if {[regexp {^ICG} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^AO22} $master]} {
      set net [[$cell findITerm A1] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# a register that the clock tree reaches early hands its scan bit on
# through a latch that is open while its clock is low, so that the next
# register, clocked later, takes the bit half a cycle after it changed
proc lockup_latch {inst data} {
  set name [$inst getName]_lockup
  set latch [odb::dbInst_create $::block [[ord::get_db] findMaster $::lockup_latch_cell] $name]
  set output [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$inst getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

# group the scan registers by clock tree
set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}
set total 0
dict for {root registers} $domains {
  incr total [llength $registers]
}

# chains shared out by register count, at least one a domain
set shares {}
set given 0
foreach root [lsort [dict keys $domains]] {
  set count [llength [dict get $domains $root]]
  set share [expr {max(1, int(round(double($scan_chains) * $count / $total)))}]
  dict set shares $root $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$scan_chains - $given}]

# bands of rows climbed one way or the other, alternately west and east
# within each band
proc snake {items upward} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {int($y / $::band)}]
    set row [expr {$upward ? $row : -$row}]
    set gate [expr {[info exists ::scan_hops_by_gate] && $::scan_hops_by_gate ? [[[$inst findITerm CLK] getNet] getName] : ""}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}] $gate]
  }
  set keyed [lsort -real -index 2 $keyed]

  # registers behind one clock gate follow each other within a band, because
  # a hop between two gates' subtrees shares little of the tree and needs a
  # hold buffer at the fast corner
  set keyed [lsort -index 3 $keyed]
  return [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}

# within a domain, strips by x; each chain runs down the west half of its
# strip and back up the east half, so that it starts and ends at the north
# edge where the scan pins are
set band 2.16
set dbu [$block getDbUnitsPerMicron]
set chain 0
set chain_ends {}
set chain_map [open $build_dir/scan_chains.txt w]
puts $chain_map "chain clock_root registers"
foreach root [lsort [dict keys $domains]] {
  set registers {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    lappend registers [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set registers [lsort -real -index 1 $registers]
  set share [dict get $shares $root]
  set length [expr {int(ceil(double([llength $registers]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    set strip [lrange $registers [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set ordered [concat [snake [lrange $strip 0 [expr {$half - 1}]] 0] [snake [lrange $strip $half end] 1]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set index 0
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "scan_chain${chain}_$index"]
      if {[info exists scan_lockup_after] && [regexp $scan_lockup_after [$inst getName]]} {
        set previous [lockup_latch $inst $previous]
      }
      incr index
    }

    # the scan output is tied off in the netlist until now
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      set driver [driver_of $tied]
      if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
        if {$driver ne ""} {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous
    dict set chain_ends $chain [list [lindex $ordered 0] [lindex $ordered end]]
    puts "chain $chain: $root, $index registers"
    puts $chain_map "$chain $root $index"
    incr chain
  }
}

close $chain_map

# scan pins at the places that the settings fix, or else, where they share
# the north edge with the chains, over the first and last register of their
# chain, on the nearest track that no other pin is within two tracks of
if {[info exists scan_pin_x]} {
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  dict for {pin x} $scan_pin_x {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $height] -force_to_die_boundary
  }
} elseif {$scan_pins_follow_chains} {
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set taken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]] && [[$bterm getBBox] yMax] == [[$block getDieArea] yMax]} {
      dict set taken [expr {([[$bterm getBBox] xCenter] - $origin) / $step}] 1
    }
  }
  dict for {chain ends} $chain_ends {
    foreach inst $ends pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set track [expr {round(([[$inst getBBox] xCenter] - $origin) / double($step))}]
      for {set offset 0} {$offset < $count} {incr offset} {
        set free ""
        foreach candidate [list [expr {$track + $offset}] [expr {$track - $offset}]] {
          if {$candidate > 2 && $candidate < $count - 2 && ![dict exists $taken [expr {$candidate - 2}]]
              && ![dict exists $taken [expr {$candidate - 1}]] && ![dict exists $taken $candidate]
              && ![dict exists $taken [expr {$candidate + 1}]] && ![dict exists $taken [expr {$candidate + 2}]]} {
            set free $candidate
            break
          }
        }
        if {$free ne ""} {
          break
        }
      }
      dict set taken $free 1
      set x [expr {($origin + $free * $step) / double($dbu)}]
      place_pin -pin_name $pin -layer $pin_layer -location [list $x $height] -force_to_die_boundary
    }
  }
}

save_stage 7_stitch
