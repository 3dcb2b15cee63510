# Bad floorplan: the lane's core cut to its lower half

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]
