source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set ::clock_tree_built 1
open_stage [expr {[info exists ::env(FROM_STAGE)] ? $::env(FROM_STAGE) : "11_droute"}]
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
# stretch would add millions of cells that no rule needs. Between two taps
# of a row, fillers stay only where they join the row's cells to the nearer
# tap through one unbroken well, and go where no cell stands
if {[info exists fill_to_taps] && $fill_to_taps} {
  set block [ord::get_db_block]
  array set row_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set kind logic
    if {[string match FILLER* [$master getName]]} {
      set kind filler
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind tap
    }
    lassign [$inst getLocation] x y
    lappend row_cells($y) [list $x [$master getWidth] $kind $inst]
  }
  set kept 0
  set removed 0
  foreach y [array names row_cells] {
    set segment {}
    set segment_start ""
    foreach item [concat [lsort -integer -index 0 $row_cells($y)] {{{} 0 tap {}}}] {
      lassign $item x width kind inst
      if {$kind ne "tap"} {
        lappend segment $item
        continue
      }

      # one stretch between taps, or between a tap and the row's end
      set logic [lsearch -all -inline -index 2 $segment logic]
      set fillers [lsearch -all -inline -index 2 $segment filler]
      if {![llength $logic]} {
        set keep_from 1
        set keep_to 0
      } else {
        set first [lindex $logic 0 0]
        set last [expr {[lindex $logic end 0] + [lindex $logic end 1]}]
        set west [expr {$segment_start eq "" ? 1e18 : $first - $segment_start}]
        set east [expr {$x eq "" ? 1e18 : $x - $last}]
        if {$west <= $east} {
          set keep_from -1e18
          set keep_to $last
        } else {
          set keep_from $first
          set keep_to 1e18
        }
      }
      foreach filler $fillers {
        lassign $filler filler_x filler_width
        if {$filler_x >= $keep_from && $filler_x < $keep_to} {
          incr kept
        } else {
          odb::dbInst_destroy [lindex $filler 3]
          incr removed
        }
      }
      set segment {}
      set segment_start [expr {$x eq "" ? "" : $x + $width}]
    }
  }
  array unset row_cells
  puts "fillers: $kept kept between cells and their taps, $removed removed"
}
global_connect
check_placement -verbose

if {[info exists ::env(POST_FINAL_TCL)]} {
  source $::env(POST_FINAL_TCL)
}

# a Verilog reader refuses a cell that bears a net's name
set names {}
foreach net [[ord::get_db_block] getNets] {
  dict set names [$net getName] 1
}
set clashes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $names [$inst getName]]} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] cells share a name with a net: [lrange $clashes 0 9]"
}

# the database, DEF and netlist first, because extraction drops the
# router's patches
save_stage 12_final
file copy -force $build_dir/12_final.def $build_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build_dir/final.v

# after the trimming above, write_verilog keeps the remaining fillers in the
# netlist, so their one-line instances are taken out of the file
set netlist [open $build_dir/final.v]
set lines [split [read $netlist] \n]
close $netlist
set physical [lsearch -all -inline -regexp $lines {^\s*FILLER\S*\s+\S+\s*\(\);\s*$}]
if {[llength $physical]} {
  set netlist [open $build_dir/final.v w]
  puts -nonewline $netlist [join [lsearch -all -inline -not -regexp $lines {^\s*FILLER\S*\s+\S+\s*\(\);\s*$}] \n]
  close $netlist
  puts "[llength $physical] fillers taken out of final.v"
}

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# the kit has one set of extraction rules, so one SPEF serves every corner
write_spef $build_dir/final.spef
report_stage 12_final
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
