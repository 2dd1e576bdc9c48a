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
