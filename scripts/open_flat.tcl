source [file join [file dirname [file normalize [info script]]] common.tcl]

set root [file dirname [file dirname [file normalize [info script]]]]
set top [setting TOP ewc_top]
set block ewc_port
set corner [setting CORNER slow]
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set mode [setting SIGNOFF_MODE func]
set report_dir [setting REPORT_DIR $root/build/$top/reports]
set sdc [setting SDC $root/constraints/$top.sdc]
set block_netlist [setting BLOCK_NETLIST $root/build/$block/final.v]
set block_spef [setting BLOCK_SPEF $root/build/$block/final.spef]
set top_netlist [setting TOP_NETLIST $root/build/$top/final.v]
set top_spef [setting TOP_SPEF $root/build/$top/final.spef]

# a trial on the placed top has no wires to annotate, and says so in its name
set annotated [expr {$top eq $block || $top_spef ne "none"}]
set files [list $sdc $block_netlist $block_spef]
if {$top ne $block} {
  lappend files $top_netlist
  if {$annotated} {
    lappend files $top_spef
  }
}
foreach file $files {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file mkdir $report_dir

# one corner a session, every threshold voltage and both memories
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
set memory_cells {fakeram7_128x64 fakeregfile_128x64}
foreach memory $memory_cells {
  read_liberty $lib_dir/$memory.lib
}

# the partition as its own netlist in every copy, never as its timing view
read_verilog $block_netlist
if {$top ne $block} {
  read_verilog $top_netlist
}
link_design $top
set copies {}
if {$top ne $block} {
  set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
  if {![llength $copies]} {
    error "$top holds no $block"
  }
  if {$annotated} {
    read_spef $top_spef
  }
  foreach copy $copies {
    read_spef -path $copy $block_spef
  }
} else {
  read_spef $block_spef
}

set clock_tree_built 1
set SIGNOFF_MODE $mode
read_sdc $sdc
if {$top ne $block} {
  read_sdc [setting FLAT_SDC $root/constraints/${top}_flat.sdc]
}
set_propagated_clock [all_clocks]
open_clock_gates
