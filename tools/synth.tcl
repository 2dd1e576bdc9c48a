# gatesyn tools/synth.tcl LEVEL OUT_DIR [THREADS] [BEAT_W] [BLOCK_LIB]
lassign $argv level out threads beat_w block_lib
if {$level ni {ewc_port ewc_top}} {
  error "synth.tcl: level must be ewc_port or ewc_top"
}
if {$threads eq ""} {
  set threads 4
}
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# slow corner, lvt first so that it sets the units
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# macros last, since their views are in ns and pf
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
if {$level eq "ewc_top"} {
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  if {$block_lib ne ""} {
    read_liberty $block_lib
  }
}

# the layout swaps every flop for its scan twin, so only flops that have one are mapped, and the scan flops
# themselves are left free for that swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef $platform/lef/fakeram7_128x64.lef
if {$level eq "ewc_top"} {
  read_lef $platform/lef/fakeregfile_128x64.lef
}
flow_source $platform/setRC.tcl

# sources
set common [lsort [glob rtl/common/*.sv]]
set options [list -top $level]
if {$level eq "ewc_port"} {
  set files [concat $common [lsort [glob rtl/port/*.sv]]]
  if {$beat_w ne ""} {
    lappend options -parameter BEAT_W=$beat_w
  }
} elseif {$block_lib eq ""} {
  set files [concat $common rtl/port/ewc_port.sv [lsort [glob rtl/top/*.sv]]]
  lappend options -blackbox ewc_port
} else {
  set files [concat $common [lsort [glob rtl/top/*.sv]]]
}
read_rtl {*}$options {*}$files

# registers keep their names and kinds, so that the sign-off comparison with the RTL pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the clock multiplexers, clock gates and forwarded-clock cells stay exactly as instantiated
set_dont_touch [get_cells -hierarchical -quiet {*_clk_mux *u_fwd_clk *u_icg}]

# wide fan-outs of data and enables get buffer trees here, so that the reports below show them
set_layout_estimate -figures {pin_trees 16}

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

synthesize -effort high -removed $out/removed.txt -stages $out/stages

# results
write_netlist -flat $out/synth.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt

# worst paths by capturing clock, ideal clocks and no wires
foreach clock [all_clocks] {
  if {![llength [all_registers -clock $clock]]} {
    continue
  }
  set name [get_name $clock]
  report_checks -to $clock -path_count 20 -digits 1 > $out/paths_$name.txt
  report_checks -to $clock -path_count 500 -format end -digits 1 > $out/ends_$name.txt
}
