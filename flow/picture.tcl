set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_placed"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [file normalize [info script]]] $level.cfg.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memory_cells {
  read_lef $platform_dir/lef/$memory.lef
}
if {$block_cells ne ""} {
  read_lef $::env(BLOCK_LEF)
}
read_def $build_dir/$stage.def

# small enough for the README, so cells are below a pixel and their density
# is drawn instead, without the supply grid
set options {}
foreach {name value} {Nets/Power false Nets/Ground false Misc/Instances/Names false Misc/Instances/Pins false
                      {Heat Maps/Placement Density} true} {
  lappend options -display_option [list $name $value]
}
save_image -width $picture_width {*}$options $build_dir/$stage.png
