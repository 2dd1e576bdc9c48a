source [file join [file dirname [info script]] setup.tcl]

# the clock port's driving cell would be counted into every arc of the
# model, so the views are written from a copy of the constraints without it.
# The derates go too: the top derates the partition's arcs by 5% itself, and
# a derate written into the model would be counted twice
set original [open $::env(SDC)]
set views_sdc $build_dir/views_final_$corner.sdc
set copy [open $views_sdc w]
foreach line [split [read $original] \n] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} {
    puts $copy $line
  }
}
close $original
close $copy

set ::clock_tree_built 1
open_stage 12_final $views_sdc
file mkdir $build_dir/final
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/final/$level.lef
}
write_timing_model -library_name ${level}_$corner $build_dir/final/${level}_$corner.lib
