source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set ::clock_tree_built 1
open_stage 11_droute
set_propagated_clock [all_clocks]

# every row filled, with fillers of each threshold voltage for the implant
# of their neighbours; fillers only, since decap cells placed after routing
# can break spacing to the wires
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

# the top's logic fills about a tenth of its rows, so fillers in every empty
# stretch would add millions of cells that no rule needs: runs of fillers
# longer than fill_run_limit are taken out, and every gap left open is far
# wider than the well and implant spacing
if {[info exists fill_run_limit]} {
  set block [ord::get_db_block]
  set limit [expr {round($fill_run_limit * [$block getDbUnitsPerMicron])}]
  array set row_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend row_cells($y) [list $x [$master getWidth] [string match FILLER* [$master getName]] $inst]
  }
  set kept 0
  set removed 0
  foreach y [array names row_cells] {
    set run {}
    set run_start 0
    set run_end 0
    foreach item [concat [lsort -integer -index 0 $row_cells($y)] {{-1 0 0 {}}}] {
      lassign $item x width filler inst
      if {$filler && [llength $run] && $x == $run_end} {
        lappend run $inst
        set run_end [expr {$x + $width}]
        continue
      }
      if {[llength $run]} {
        if {$run_end - $run_start > $limit} {
          foreach cell $run {
            odb::dbInst_destroy $cell
          }
          incr removed [llength $run]
        } else {
          incr kept [llength $run]
        }
        set run {}
      }
      if {$filler} {
        set run [list $inst]
        set run_start $x
        set run_end [expr {$x + $width}]
      }
    }
  }
  array unset row_cells
  puts "fillers: $kept kept, $removed in runs over $fill_run_limit um removed"
}
global_connect
check_placement -verbose

if {[info exists ::env(POST_FINAL_TCL)]} {
  source $::env(POST_FINAL_TCL)
}

# the database, DEF and netlist first, because extraction drops the
# router's patches
save_stage 12_final
file copy -force $build_dir/12_final.def $build_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build_dir/final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# the kit has one set of extraction rules, so one SPEF serves every corner
write_spef $build_dir/final.spef
report_stage 12_final
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
