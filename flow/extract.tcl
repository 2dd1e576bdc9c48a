source [file join [file dirname [info script]] setup.tcl]

# the routed wires of a stage as the kit's rules give them, with the cut
# resistances of the platform's wire settings, for the clock balance and
# repair after routing
read_physical_libraries
read_def $build_dir/$::env(STAGE).def

set rc_settings [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_settings] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line found layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}
close $rc_settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(STAGE).rc.spef
