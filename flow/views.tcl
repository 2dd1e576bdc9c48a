source [file join [file dirname [info script]] setup.tcl]

# the clock port's driving cell would be counted into every arc of the
# model, so the views are written from a copy of the constraints without it
set original [open $::env(SDC)]
set views_sdc $build_dir/views_$corner.sdc
set copy [open $views_sdc w]
foreach line [split [read $original] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $original
close $copy

open_stage 8_placed $views_sdc
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
