# TAP CELLS

# Put taps into every row that the tap placer left without one (rows cut short beside macros), at its west end and
# then every distance um. Returns the number of taps added.
proc tap_empty_rows {tap_master_name distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_master_name]
  if {$master eq "NULL"} {
    utl::error FLW 920 "tap cell $tap_master_name not found"
  }
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($distance * $dbu)}]

  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend taps [$inst getBBox] }
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    foreach tap $taps {
      if {[$tap yMin] >= [$box yMin] && [$tap yMax] <= [$box yMax]
          && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
        set covered 1
        break
      }
    }
    if {$covered} continue

    set site_width [[$row getSite] getWidth]
    set last [expr {[$box xMax] - [$master getWidth]}]
    for {set x [$box xMin]} {$x <= $last} {incr x $pitch} {
      set snapped [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      set inst [odb::dbInst_create $block $master "TAP_ROW_[$row getName]_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $snapped [$box yMin]
      $inst setPlacementStatus FIXED
      incr added
    }
  }
  return $added
}
