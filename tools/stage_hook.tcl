# no cures against switching neighbours in the top, which no limit asks for:
# at its first global route they put 76,000 buffers on the wires over the
# partitions and overflowed the routing
if {$::level eq "ewc_top"} {
  set_signoff_parts -noise_cures 0
}

# the clock trunk's nets carry the clock_trunk rule and stay on the layers
# that the level's settings give them, which the database does not keep
proc keep_trunk_layers {} {
  if {![info exists ::trunk_layers]} {
    return
  }
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      set_net_routing -layers $::trunk_layers [get_nets [$net getName]]
    }
  }
}
keep_trunk_layers
