read_db $::env(CHECK_ODB)

# OUTLINE OF 3.5 TO 1
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {round(3.5 * [$die dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
puts "die widened to [expr {$width / double([$block getDbUnitsPerMicron])}] um"

write_db $::env(BAD_ODB)
