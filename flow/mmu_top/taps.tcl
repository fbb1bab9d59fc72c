# ROWS
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# TAPS
# The stock tap placer skips rows shorter than 14 um, which is every row of the event columns. Each row gets a tap
# at both ends instead, and more in between so that no two stand over 25 um apart (the kit allows 30 um).
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {25 * $dbu}]
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set last [expr {[$box xMax] - [$master getWidth]}]
  if {$last < [$box xMin]} {
    odb::dbRow_destroy $row
    continue
  }
  set spans [expr {int(ceil(double($last - [$box xMin]) / $limit))}]
  set positions [list [$box xMin]]
  for {set k 1} {$k <= $spans} {incr k} {
    set x [expr {[$box xMin] + ($last - [$box xMin]) * $k / $spans}]
    lappend positions [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  }
  foreach x [lsort -unique -integer $positions] {
    set tap [odb::dbInst_create $block $master "TAP_$count"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr count
  }
}
puts "Placed $count taps in [llength [$block getRows]] rows"
