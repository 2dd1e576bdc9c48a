source [file join [file dirname [info script]] setup.tcl]
open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "ewc_port"} {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 {*}$m5_strap
  add_pdn_stripe -grid core -layer M6 {*}$m6_strap
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # the memories' supply pins run along M4 under the M5 straps
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_cells -halo $memory_halo
  add_pdn_connect -grid memories -layers {M4 M5}
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 {*}$m5_strap
  add_pdn_stripe -grid core -layer M6 {*}$m6_strap
  add_pdn_stripe -grid core -layer M7 {*}$m7_strap
  add_pdn_connect -grid core -layers {M1 M2}
  # the rails cannot reach M6 in one stack of vias (PDN-0179), so sparse M5 straps take them up
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

  # the M7 straps run on over the partitions and join their M6 supply pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_cells
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_cells -halo $memory_halo
  add_pdn_stripe -grid memories -layer M5 {*}$m5_memory_strap
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

pdngen
save_stage 4_power
