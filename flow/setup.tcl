set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $build_dir

set_thread_count 4

source $flow_dir/$level.cfg.tcl

# one corner a session, slow unless asked, every threshold voltage that
# synthesis may pick; a repair after routing may ask for several corners
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
set corner [lindex $corners 0]
set process [dict get {slow SS typical TT fast FF} $corner]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach library_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  set library_process [dict get {slow SS typical TT fast FF} $library_corner]
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${library_process}_nldm_211120.lib.gz INVBUF_${vt}_${library_process}_nldm_220122.lib.gz \
                     OA_${vt}_${library_process}_nldm_211120.lib.gz SIMPLE_${vt}_${library_process}_nldm_211120.lib.gz \
                     SEQ_${vt}_${library_process}_nldm_220123.lib] {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach memory $memory_cells {
    read_liberty {*}$corner_option $lib_dir/$memory.lib
  }
  if {$block_cells ne ""} {
    read_liberty {*}$corner_option [string map [list _slow.lib _$library_corner.lib] $::env(BLOCK_LIB)]
  }
}

# the libraries of one corner, for a timing scene of its own
proc corner_libraries {library_corner} {
  set files {}
  set library_process [dict get {slow SS typical TT fast FF} $library_corner]
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${library_process}_nldm_211120.lib.gz INVBUF_${vt}_${library_process}_nldm_220122.lib.gz \
                     OA_${vt}_${library_process}_nldm_211120.lib.gz SIMPLE_${vt}_${library_process}_nldm_211120.lib.gz \
                     SEQ_${vt}_${library_process}_nldm_220123.lib] {
      lappend files $::lib_dir/asap7sc7p5t_$group
    }
  }
  foreach memory $::memory_cells {
    lappend files $::lib_dir/$memory.lib
  }
  if {$::block_cells ne ""} {
    lappend files [string map [list _slow.lib _$library_corner.lib] $::env(BLOCK_LIB)]
  }
  return $files
}

# a mode of its own for each corner of each of the given modes, named
# MODE_CORNER, because the port budgets count from the register nearest the
# mean arrival, which the sign-off picks in one session a corner; the
# parasitics, read under the name routed, come before the constraints, from
# which the budgets are read
proc read_corner_modes {modes} {
  set_mode library_corners
  foreach mode $modes {
    foreach scene_corner $::corners {
      set_mode ${mode}_$scene_corner
      define_scene ${mode}_$scene_corner -mode ${mode}_$scene_corner -liberty [corner_libraries $scene_corner] \
        -spef routed
      set ::SIGNOFF_MODE $mode
      set ::sdc_scene ${mode}_$scene_corner
      read_constraints
      unset ::sdc_scene
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]_[lindex $::corners 0]
}

# hold repair takes the level's own margin where its settings give one, and
# leaves the ends that already meet it alone where they ask for that
proc level_hold_margin {} {
  if {[info exists ::hold_slack_margin]} {
    return $::hold_slack_margin
  }
  return [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
}

proc level_hold_args {} {
  if {[info exists ::hold_missed_only] && $::hold_missed_only} {
    return $::env(HOLD_MISSED_ONLY_ARGS)
  }
  return {}
}

# the functional mode holds scan_en by case analysis, which hides its tree
# from repair, so where a level asks for it its slew and load are repaired
# once more with the hold lifted
proc repair_design_with_scan_enable {} {
  repair_design
  if {[info exists ::repair_scan_enable] && $::repair_scan_enable} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
  }
}

proc read_physical_libraries {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $::memory_cells {
    read_lef $::platform_dir/lef/$memory.lef
  }
  if {$::block_cells ne ""} {
    read_lef $::env(BLOCK_LEF)
  }
}

proc read_constraints {{sdc ""}} {
  read_sdc [expr {$sdc eq "" ? $::env(SDC) : $sdc}]
  source $::platform_dir/setRC.tcl
}

# settings of the layout tool's own, kept with the tools
proc open_stage {stage {sdc ""}} {
  read_db $::build_dir/$stage.odb
  if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
  }
  read_constraints $sdc
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "saved $stage"
}
