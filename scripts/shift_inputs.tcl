source [file join [file dirname [file normalize [info script]]] common.tcl]

# the shift-mode hold exception on the crossbar inputs holds only while every
# path from them ends on the D pin of a scan register
set input_patterns [setting PORTS {xbar*_valid xbar*_data[*] xbar*_sop xbar*_eop xbar*_bytes[*] xbar*_port[*]}]
set scan_cells [setting SCAN_CELLS {SDFH*}]
set def [setting DEF $::env(BUILD_DIR)/final.def]
if {![file readable $def]} {
  puts "FAIL cannot read $def"
  exit 1
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_physical_libraries
read_def $def
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_constraints

# setup paths, which the hold exception leaves in place
set inputs [get_ports $input_patterns]
set ends {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  lappend ends [get_property $path endpoint]
}

set failed 0
set scan_ends 0
foreach pin $ends {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match $scan_cells $master] && $name eq "D"} {
    incr scan_ends
  } else {
    puts "FAIL [get_full_name $pin] ($master/$name) is no scan register's D pin"
    incr failed
  }
}
puts "[llength $inputs] inputs, [llength $ends] endpoints in shift mode, $scan_ends of them D pins of $scan_cells"
if {![llength $ends]} {
  puts "FAIL no path from $input_patterns"
  exit 1
}
if {$failed} {
  puts "FAIL $failed endpoints are not D pins of scan registers"
  exit 1
}
puts "PASS every endpoint of the crossbar inputs in shift mode is a scan register's D pin"
