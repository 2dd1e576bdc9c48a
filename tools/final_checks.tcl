# opens, dead ends and loops in the wiring, by metal alone
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "the wiring has $wiring_faults faults"
}
