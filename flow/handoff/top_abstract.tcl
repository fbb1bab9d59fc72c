read_db $::env(TOP_ODB)

# SUPPLY PINS
# pdngen also makes supply pins where the M1 and M2 rails and the M6 and M8 straps end at the die edge. The chip
# feeds the block only from its bumps onto the M9 straps, so every other supply pin is left out of the abstract.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set kept 0
  foreach bpin [$bterm getBPins] {
    set top_pin [odb::dbBPin_create $bterm]
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M9"} continue
      odb::dbBox_create $top_pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr kept
    }
    $top_pin setPlacementStatus FIRM
    odb::dbBPin_destroy $bpin
  }
  if {!$kept} {
    utl::error FLW 975 "[$bterm getName] has no pin on M9"
  }
  utl::info FLW 976 "[$bterm getName]: $kept straps on M9"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
