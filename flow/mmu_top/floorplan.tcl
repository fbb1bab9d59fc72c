# SLICE STACK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set column $::env(TOP_COLUMN)
set gap $::env(TOP_GAP)
set band $::env(TOP_BAND)

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mmu_slice"} continue
  if {![regexp {u_slice_([0-7])$} [$inst getName] -> index]} {
    utl::error FLW 930 "slice instance [$inst getName] has no index"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  utl::error FLW 931 "found [dict size $slices] slices, expected 8"
}
set master [[dict get $slices 0] getMaster]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set band_bottom [expr {$south + 4 * $slice_height + 3 * $gap}]
set band_top [expr {$band_bottom + $band}]

# Slices 0 to 3 sit above the band in R0 and 4 to 7 below it in MX, so the band-side pins of every slice face the
# band. place_macro moves each one onto the routing tracks, by less than a track pitch.
dict for {index inst} $slices {
  if {$index < 4} {
    set y [expr {$band_top + (3 - $index) * ($slice_height + $gap)}]
    set orientation R0
  } else {
    set y [expr {$south + (7 - $index) * ($slice_height + $gap) + 0.1}]
    set orientation MX
  }
  if {[catch {place_macro -macro_name [$inst getName] -location [list $column $y] -orientation $orientation} message]} {
    # Keep at least the M4 pins on track: the mirrored edge must land 24 nm past a multiple of 48 nm.
    set edge [expr {round(($y + $slice_height) * $dbu)}]
    set edge [expr {$edge - ($edge - 24) % 48}]
    set y [expr {($edge - $slice_height * $dbu) / double($dbu)}]
    utl::warn FLW 932 "[$inst getName] cannot keep every pin on track ($message); placed at $y with its M4 pins on track"
    place_macro -macro_name [$inst getName] -location [list $column $y] -orientation $orientation -exact
  }
  $inst setPlacementStatus LOCKED
}

# CHECKS
# Every slice lies inside the die, clear of the others, with its pool pins on the edge that faces the band.
set boxes {}
dict for {index inst} $slices {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 933 "[$inst getName] lies outside the die"
  }
  set pin_y [[[$inst findITerm {pool_free[0]}] getBBox] yMin]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {($index < 4) != ($pin_y < $middle)} {
    utl::error FLW 934 "[$inst getName] does not face the band"
  }
  lappend boxes [list [$box yMin] [$box yMax] [$inst getName]]
}
set boxes [lsort -integer -index 0 $boxes]
set previous 0
set channels {}
foreach box $boxes {
  lassign $box low high name
  if {$low < $previous} {
    utl::error FLW 935 "$name overlaps the slice below it"
  }
  lappend channels [format %.3f [expr {($low - $previous) / double($dbu)}]]
  set previous $high
}
lappend channels [format %.3f [expr {([$die yMax] - $previous) / double($dbu)}]]
set first [[lindex [dict values $slices] 0] getBBox]
set columns [list [expr {([$first xMin] - [$die xMin]) / double($dbu)}] [expr {([$die xMax] - [$first xMax]) / double($dbu)}]]
utl::info FLW 937 "columns west and east $columns um, channels south to north $channels um"
foreach width [concat $columns [lrange $channels 1 3] [lrange $channels 5 7] [lindex $channels 8]] {
  if {$width > 12.0} {
    utl::error FLW 936 "a plain channel is $width um wide, more than 12"
  }
}

# M6 TRACKS OVER MIRRORED SLICES
# A mirrored copy cannot keep both its M4 and its M6 pins on one track grid each (tracks.tcl). It is placed with its
# M4 pins on track, and the M6 tracks across its height are shifted onto its own M6 pins, so that the router meets
# every pin on a track. Elsewhere the M6 tracks keep the offset of the R0 copies.
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set grid [$block findTrackGrid $m6]
set pitch [$m6 getPitch]
set columns {}
for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} { lappend columns [$grid getGridPatternX $i] }
lassign [$grid getGridPatternY 0] default_origin
set default_offset [expr {$default_origin % $pitch}]

set regions {}
dict for {index inst} $slices {
  if {[$inst getOrient] ne "MX"} continue
  set offset {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        set box [$iterm getBBox]
        set offset [expr {(([$box yMin] + [$box yMax]) / 2) % $pitch}]
        break
      }
      if {$offset ne {}} break
    }
    if {$offset ne {}} break
  }
  set box [$inst getBBox]
  lappend regions [list [$box yMin] [$box yMax] $offset]
}
set regions [lsort -integer -index 0 $regions]

# Default stretches fill the die between the mirrored copies. Each stretch starts at least a pitch above the last
# track of the one below it.
set stretches {}
set low [$die yMin]
foreach region $regions {
  lassign $region start end offset
  lappend stretches [list $low $start $default_offset] [list $start $end $offset]
  set low $end
}
lappend stretches [list $low [$die yMax] $default_offset]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $m6]
foreach column $columns { $grid addGridPatternX {*}$column }
set last [expr {[$die yMin] - $pitch}]
foreach stretch $stretches {
  lassign $stretch start end offset
  set first [expr {$start + (($offset - $start) % $pitch + $pitch) % $pitch}]
  while {$first < $last + $pitch} { incr first $pitch }
  set count [expr {($end - $first) / $pitch}]
  if {$count < 1} continue
  $grid addGridPatternY $first $count $pitch
  set last [expr {$first + ($count - 1) * $pitch}]
}
utl::info FLW 939 "M6 tracks in [$grid getNumGridPatternsY] stretches, shifted over [llength $regions] mirrored slices"
