# die and core one row higher, as an outline derived from a larger netlist would come out; check_floorplan must fail on outline
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $row}]]
