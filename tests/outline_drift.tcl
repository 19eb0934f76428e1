# Outline drift case for the floorplan check

# Widen the die by one site
set input [file normalize $::env(DRIFT_INPUT)]
set output [file normalize $::env(DRIFT_OUTPUT)]
read_db $input
set block [ord::get_db_block]
set die [$block getDieArea]
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]]
write_db $output
puts "outline_drift: wrote $output with the die one site wider"
