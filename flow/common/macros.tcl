# MACRO PLACEMENT

# Place the one macro of the given master whose instance path matches pattern, with its lower-left corner at x y (um).
proc place_macro_by_path {master_name pattern x y orientation} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "$master_name matching $pattern: [llength $found] instances, expected one"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return $inst
}

# Every instance of the master must have been placed inside the core.
proc check_macros_placed {master_name} {
  set core [[ord::get_db_block] getCoreArea]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![$inst isPlaced]} {
      utl::error FLW 902 "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 903 "[$inst getName] reaches outside the core"
    }
  }
}
