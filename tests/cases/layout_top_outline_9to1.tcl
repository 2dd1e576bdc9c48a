# the trial outline frozen at RTL freeze, 1,919.808 x 207.36 um (9.3:1)
$::block setDieArea [odb::new_Rect 0 0 1919808 207360]
