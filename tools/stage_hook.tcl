# no cures against switching neighbours in the top, which no limit asks for:
# at its first global route they put 76,000 buffers on the wires over the
# partitions and overflowed the routing
if {$::level eq "ewc_top"} {
  set_signoff_parts -noise_cures 0
}
