# port 4 moved west to stand 1 um from the keep-out
set port [$::block findInst u_port4]
set middle [expr {([[$::block getDieArea] xMin] + [[$::block getDieArea] xMax]) / 2}]
$port setPlacementStatus PLACED
$port setLocation [expr {$middle + round($::keepout_width * $::dbu / 2.0) + 1000}] [[$port getBBox] yMin]
