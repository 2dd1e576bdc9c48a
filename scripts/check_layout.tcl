set failures {}
set passes {}

proc fail {message} {
  lappend ::failures $message
}

proc pass {message} {
  lappend ::passes $message
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc edge_of {bterm} {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$::die yMin]} {
    return south
  }
  if {[$box yMax] >= [$::die yMax]} {
    return north
  }
  if {[$box xMin] <= [$::die xMin]} {
    return west
  }
  if {[$box xMax] >= [$::die xMax]} {
    return east
  }
  return inside
}

proc routing_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# loads reached from a net through buffers and inverters
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [$driver getName]
    }
    set input [expr {[regexp {^ICG} $master] ? "CLK" : [regexp {^AO22} $master] ? "A1" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return unknown
}

proc check_utilization {} {
  set core_area [expr {([um [$::die dx]] - 2 * $::core_margin) * ([um [$::die dy]] - 2 * $::core_margin)}]
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / $core_area}]
  if {![info exists ::target_utilization]} {
    pass [format "utilization %.1f%% (no target at this level)" $utilization]
    return
  }

  # the routed partition must hold its target both ways, because the top's
  # outline was sized from it; the placed level only keeps room below it
  # for its clock tree and hold repair
  if {$::stage eq "routed"} {
    if {abs($utilization - $::target_utilization) > $::routed_tolerance} {
      fail [format "utilization %.1f%% routed, not within %s points of %s%%" $utilization \
        $::routed_tolerance $::target_utilization]
    } else {
      pass [format "utilization %.1f%% routed, within %s points of %s%%" $utilization \
        $::routed_tolerance $::target_utilization]
    }
  } elseif {$utilization > $::target_utilization + $::utilization_tolerance} {
    fail [format "utilization %.1f%% placed, above the target of %s%% (within %s)" $utilization \
      $::target_utilization $::utilization_tolerance]
  } else {
    pass [format "utilization %.1f%% placed, at most %s%%" $utilization $::target_utilization]
  }
}

proc check_aspect {} {
  if {$::block_cells eq ""} {
    return
  }
  set ratio [expr {double([$::die dx]) / [$::die dy]}]
  lassign $::aspect_range low high
  set text [format "die %.3f x %.3f um, %.2f:1" [um [$::die dx]] [um [$::die dy]] $ratio]
  if {$ratio < $low || $ratio > $high} {
    fail "$text, outside $low to $high"
  } else {
    pass "$text, within $low to $high"
  }
}

proc check_keepout {} {
  if {![info exists ::keepout_width]} {
    return
  }
  set middle [expr {([$::die xMin] + [$::die xMax]) / 2.0}]
  set x0 [expr {round($middle - $::keepout_width * $::dbu / 2.0)}]
  set x1 [expr {round($middle + $::keepout_width * $::dbu / 2.0)}]
  set y0 [$::die yMin]
  set y1 [expr {$y0 + round($::keepout_height * $::dbu)}]
  set errors 0

  set blocked 0
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "keep-out has no hard placement blockage"
    incr errors
  }
  set obstructed {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
      fail "keep-out is open to routing on [$layer getName]"
      incr errors
    }
  }
  foreach inst [$::block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      fail "instance [$inst getName] lies in the keep-out"
      incr errors
    }
  }
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
          fail "supply wire of [$net getName] crosses the keep-out"
          incr errors
          break
        }
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
          fail "pin [$bterm getName] lies in the keep-out"
          incr errors
        }
      }
    }
  }
  if {$errors == 0} {
    pass [format "keep-out %.1f x %.1f um clear" $::keepout_width $::keepout_height]
  }
}

# gaps between neighbouring partitions; the two gaps beside the keep-out
# are the keep-out's own and no channels, but each must keep the partition's
# halo clear of it
proc check_channels {} {
  if {$::block_cells eq ""} {
    return
  }
  if {$::channel_limit > 10.0} {
    error "channel limit $::channel_limit um is above the specification's 10 um"
  }
  set partitions [lsort -integer -index 0 [lmap inst [instances_of [lindex $::block_cells 0]] {
    list [[$inst getBBox] xMin] $inst
  }]]
  set partitions [lmap item $partitions {lindex $item 1}]
  if {[llength $partitions] < 2} {
    fail "fewer than two partitions placed"
    return
  }
  set middle [expr {([$::die xMin] + [$::die xMax]) / 2.0}]
  set keep_x0 [expr {$middle - $::keepout_width * $::dbu / 2.0}]
  set keep_x1 [expr {$middle + $::keepout_width * $::dbu / 2.0}]
  set widths {}
  set wrong 0
  set beside 0
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set names "[$west getName] and [$east getName]"
    if {$x1 < $x0} {
      fail "partitions $names overlap"
      incr wrong
      continue
    }
    if {$x0 < $keep_x1 && $x1 > $keep_x0} {
      incr beside
      set gaps [list [um [expr {$keep_x0 - $x0}]] [um [expr {$x1 - $keep_x1}]]]
      set keepout_sides [format "keep-out gaps %.3f um west and %.3f um east" {*}$gaps]
      foreach gap $gaps side {west east} {
        if {$gap < $::memory_halo} {
          fail [format "keep-out gap %s of %s is %.3f um, less than the halo of %s um" $side $names $gap $::memory_halo]
          incr wrong
        }
      }
      continue
    }
    lappend widths [format %.2f [um [expr {$x1 - $x0}]]]
    if {[um [expr {$x1 - $x0}]] > $::channel_limit} {
      fail [format "channel between %s is %.2f um, limit %.1f um" $names [um [expr {$x1 - $x0}]] $::channel_limit]
      incr wrong
    }
  }
  if {$beside != 1} {
    fail "the keep-out lies between $beside pairs of partitions, not one"
    incr wrong
  }
  if {$wrong == 0} {
    pass "channels of [join $widths {, }] um, within $::channel_limit um"
    pass $keepout_sides
  }
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc check_pins {} {
  if {$::level eq "ewc_port"} {
    set rules {
      {^lane[0-3]_(data\[[0-9]+\]|fwd_clk)$} south
      {^tx_(clk|rst_n)$} south
      {.*} north
    }
  } else {
    set rules {
      {^(xbar[01]_.*|core_clk|core_rst_n)$} north
      {^(acknak[0-7]_.*|s_axi_.*|cfg_rst_n|cfg_phase)$} east
      {^(phy[0-7]_lane[0-3]_.*|tx_clk[0-7]|tx_rst_n[0-7])$} south
      {^(scan_.*|test_mode)$} west
    }
  }
  set wrong 0
  set spans {}
  if {$::level eq "ewc_port"} {
    set quarter [expr {[$::die dx] / 4.0}]
    for {set lane 0} {$lane < 4} {incr lane} {
      dict set spans "^lane${lane}_" [list [expr {$lane * $quarter}] [expr {($lane + 1) * $quarter}]]
    }
  } else {
    foreach inst [instances_of [lindex $::block_cells 0]] port {0 1 2 3 4 5 6 7} {
      set box [$inst getBBox]
      dict set spans "^(phy${port}_|tx_clk${port}$|tx_rst_n${port}$)" [list [$box xMin] [$box xMax]]
    }
    set memories [instances_of [lindex $::memory_cells 0]]
    set per_group [expr {[llength $memories] / 2}]
    foreach stream {0 1} {
      set group [lrange $memories [expr {$stream * $per_group}] [expr {($stream + 1) * $per_group - 1}]]
      set xs [lsort -integer [concat {*}[lmap inst $group {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]]
      dict set spans "^xbar${stream}_" [list [lindex $xs 0] [lindex $xs end]]
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern side} $rules {
      if {[regexp $pattern $name]} {
        break
      }
    }
    set edge [edge_of $bterm]
    if {$edge ne $side} {
      fail "pin $name is on the $edge edge, not $side"
      incr wrong
      continue
    }
    dict for {pattern span} $spans {
      if {[regexp $pattern $name]} {
        set box [$bterm getBBox]
        lassign $span x0 x1
        if {[$box xMin] < $x0 || [$box xMax] > $x1} {
          fail [format "pin %s at x %.2f lies outside %.2f to %.2f" $name [um [$box xMin]] [um $x0] [um $x1]]
          incr wrong
        }
      }
    }
  }
  if {$wrong == 0} {
    pass "[llength [$::block getBTerms]] pins on their edges and spans"
  }
}

# signal pins of both memories are on the west edge of the unflipped macro
proc pin_side {inst} {
  set orient [$inst getOrient]
  if {$orient eq "R0"} {
    return west
  }
  if {$orient eq "MY"} {
    return east
  }
  return turned
}

proc check_macros {} {
  set wrong 0
  set memories [instances_of [lindex $::memory_cells 0]]
  set middle [expr {([$::die xMin] + [$::die xMax]) / 2.0}]
  if {$::level eq "ewc_port"} {
    set quarter [expr {[$::die dx] / 4.0}]
    foreach inst $memories lane {0 1 2 3} {
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set toward [expr {$centre < $middle ? "east" : "west"}]
      if {[pin_side $inst] ne $toward} {
        fail "[$inst getName] has its pins [pin_side $inst], away from the middle"
        incr wrong
      }
      if {$centre < $lane * $quarter || $centre > ($lane + 1) * $quarter} {
        fail "[$inst getName] is not above lane $lane"
        incr wrong
      }
    }
  } else {
    foreach inst [instances_of [lindex $::block_cells 0]] {
      if {[$inst getOrient] ne "R0"} {
        fail "partition [$inst getName] is placed [$inst getOrient]"
        incr wrong
      }
    }
    set per_group [expr {[llength $memories] / 2}]
    set index 0
    foreach inst $memories {
      set box [$inst getBBox]
      set group [expr {$index / $per_group}]
      incr index
      if {($group == 0) != ([$box xMax] <= $middle)} {
        fail "[$inst getName] of group $group lies on the wrong side of the middle"
        incr wrong
      }
      # the facing neighbour shares the pin channel
      set side [pin_side $inst]
      set partner ""
      foreach other $memories {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
          continue
        }
        if {$side eq "east" && [$other_box xMin] >= [$box xMax] && [pin_side $other] eq "west"
            && [$other_box xMin] - [$box xMax] <= 2 * $::memory_pair_channel * $::dbu} {
          set partner $other
        }
        if {$side eq "west" && [$other_box xMax] <= [$box xMin] && [pin_side $other] eq "east"
            && [$box xMin] - [$other_box xMax] <= 2 * $::memory_pair_channel * $::dbu} {
          set partner $other
        }
      }
      if {$partner eq ""} {
        fail "[$inst getName] ([$inst getOrient]) faces no partner across a pin channel"
        incr wrong
      }
    }
  }
  if {$wrong == 0} {
    pass "[llength $memories] memories oriented with their pins toward the logic"
  }
}

proc check_chains {} {
  set registers {}
  set plain {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      dict set registers [$inst getName] ""
    } elseif {[regexp {^DFF} $master] && ![regexp {(^|[./])meta($|[$\[._])} [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
  set wrong 0
  if {[llength $plain] > 0} {
    fail "[llength $plain] registers are not scan registers, such as [lindex $plain 0]"
    incr wrong
  }

  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set scan_in [$::block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "scan_in\[$chain\] drives no chain"
      incr wrong
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set roots {}
    set ended 0
    while {1} {
      set next ""
      set latch ""
      foreach item [loads_through_buffers $net] {
        lassign $item kind load
        if {$kind eq "port"} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        } elseif {[[$load getMTerm] getName] eq "D" && [regexp {^DLL} [[[$load getInst] getMaster] getName]]} {
          set latch [$load getInst]
        }
      }

      # a lockup latch hands the bit on to the next register
      if {$next eq "" && $latch ne ""} {
        set net [[$latch findITerm Q] getNet]
        if {$net eq "NULL"} {
          break
        }
        continue
      }
      if {$next eq ""} {
        break
      }
      set name [$next getName]
      if {![dict exists $registers $name] || [dict get $registers $name] ne ""} {
        fail "chain $chain runs into $name twice or off the scan registers"
        incr wrong
        break
      }
      dict set registers $name $chain
      dict set roots [clock_root $next] 1
      incr length
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {!$ended} {
      fail "chain $chain does not reach scan_out\[$chain\]"
      incr wrong
    }
    if {[dict size $roots] > 1} {
      fail "chain $chain crosses clock trees: [dict keys $roots]"
      incr wrong
    }
    lappend lengths $length
  }
  set orphans [dict filter $registers value ""]
  if {[dict size $orphans] > 0} {
    fail "[dict size $orphans] scan registers are on no chain, such as [lindex [dict keys $orphans] 0]"
    incr wrong
  }
  if {$wrong == 0} {
    pass "$::scan_chains chains of [join $lengths {, }] registers, one clock tree each"
  }
}

proc check_layers {} {
  set limits [open $::limits_file]
  set text [read $limits]
  close $limits
  regexp {top_layer\s*=\s*"(M[0-9])"} $text -> top_layer
  regexp {top_supply_layer\s*=\s*"(M[0-9])"} $text -> top_supply_layer
  set wrong 0
  foreach setting {signal_layers clock_layers} {
    set highest [lindex [split [set ::$setting] -] 1]
    if {[routing_level $highest] > [routing_level $top_layer]} {
      fail "$setting reach $highest, above $top_layer"
      incr wrong
    }
  }
  if {$::supply_pin_layer ne $top_supply_layer} {
    fail "supply pins on $::supply_pin_layer, not $top_supply_layer"
    incr wrong
  }
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
        if {[routing_level $layer] > [routing_level $limit]} {
          fail "pin [$bterm getName] is on $layer, above $limit"
          incr wrong
        }
      }
    }
  }
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [routing_level [[$box getTechLayer] getName]] > [routing_level $top_supply_layer]} {
          fail "supply wire of [$net getName] on [[$box getTechLayer] getName], above $top_supply_layer"
          incr wrong
          break
        }
      }
    }
  }
  if {$wrong == 0} {
    pass "routing up to $top_layer, supply pins on $top_supply_layer"
  }
}

proc main {} {
  set ::level $::env(LEVEL)
  set root [file dirname [file dirname [file normalize [info script]]]]
  set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$root/flow/$::level.cfg.tcl"}]
  set ::limits_file $root/signoff/$::level.limits.toml
  foreach file [list $settings $::limits_file $::env(DEF)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set ::channel_limit 10.0
  set ::aspect_range {6.5 7.5}
  set ::stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
  uplevel #0 [list source $settings]
  set ::utilization_tolerance 1.0
  set ::routed_tolerance 2.0

  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $::memory_cells {
    read_lef $platform/lef/$memory.lef
  }
  if {$::block_cells ne ""} {
    read_lef $::env(BLOCK_LEF)
  }
  read_def $::env(DEF)
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::die [$::block getDieArea]

  # a test case may change the outline as read
  if {[info exists ::env(OUTLINE_CASE)]} {
    uplevel #0 [list source $::env(OUTLINE_CASE)]
    set ::die [$::block getDieArea]
  }

  check_utilization
  check_aspect
  check_keepout
  check_channels
  check_pins
  check_macros
  check_chains
  check_layers
}

if {[catch main message]} {
  puts "FAIL check_layout could not run: $message"
  if {[info exists ::env(CHECK_DEBUG)]} { puts $::errorInfo }
  exit 1
}
foreach message $passes {
  puts "pass $message"
}
foreach message $failures {
  puts "FAIL $message"
}
puts "[llength $passes] passed, [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
