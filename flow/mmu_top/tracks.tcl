source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SLICE PIN TRACKS
# The slice's M6 pins set the top's M6 track offset, so that the R0 copies keep them on track. The mirrored copies
# keep both their M4 and their M6 pins on track only if the two layers' offsets agree modulo 8 nm. Otherwise
# floorplan.tcl shifts the M6 tracks across each mirrored copy once the copies are placed.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster mmu_slice]
set offsets {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      dict incr offsets [expr {(([$box yMin] + [$box yMax]) / 2) % 64}]
    }
  }
}
if {[dict size $offsets] > 1} {
  utl::error FLW 925 "the slice's M6 pins sit on more than one track grid: [dict keys $offsets]"
}
if {[dict size $offsets] == 1} {
  set offset [lindex [dict keys $offsets] 0]
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset [expr {$offset / 1000.0}] -y_pitch 0.064
  if {($offset - 12) % 8} {
    utl::info FLW 926 "slice M6 pins at offset $offset nm against 12 nm on M4: mirrored copies get M6 tracks of their own"
  }
}
