# the partition widened by a tenth, so that its cells fill less of it
set die [$::block getDieArea]
$::block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round([$die dx] * 1.1)}] [$die yMax]]
