# M6 TO M8 STACKS
# M6 and M8 both run east to west, and pdngen joins two parallel straps with an M7 bar as long as their overlap,
# which would close every M7 track over the slices. Each join is a short stack instead: a V6 array, an M7 piece
# 0.288 um wide and as tall as the M6 strap, and a V7 array. Stacks stand under every fourth M9 strap of their net,
# so they line up north to south and leave the M7 tracks between them free.
#
# Each piece is centred on an M7 track, so that it closes exactly three tracks on either side (a wide M7 shape wants
# 72 nm of space). Pieces 0.544 um wide and off the track grid left 33 shorts and spacing errors that the detailed
# router could not clear, on signal tracks beside them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set every 4
set cut 32
set cut_pitch 78
set piece_width 288
set end 11

# SUPPLY SHAPES
foreach net {VDD VSS} {
  set m6($net) {}
  set m8($net) {}
  set m9($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        M6 { lappend m6($net) $shape }
        M8 { lappend m8($net) $shape }
        M9 { lappend m9($net) [expr {([$box xMin] + [$box xMax]) / 2}] }
      }
    }
  }
  set m9($net) [lsort -integer -unique $m9($net)]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach net {VDD VSS} {
    foreach shape [supply_pin_shapes $inst $net M6] {
      lappend m6($net) [concat $shape [list [$inst getName]]]
    }
  }
}

# VIA ARRAYS
# One V6 and one V7 array for each strap height, with cuts 78 nm apart (the deck wants 45 nm between V6 cuts).
proc stack_vias {height} {
  upvar block block tech tech cut cut cut_pitch cut_pitch piece_width piece_width end end
  set name "STACK_V6_$height"
  set existing [$block findVia $name]
  if {$existing ne "NULL"} { return [list $existing [$block findVia "STACK_V7_$height"]] }
  set rows [expr {($height - 2 * $end - $cut) / $cut_pitch + 1}]
  set columns [expr {($piece_width - 2 * $end - $cut) / $cut_pitch + 1}]
  set x_enclosure [expr {($piece_width - $cut - ($columns - 1) * $cut_pitch) / 2}]
  set y_enclosure [expr {($height - $cut - ($rows - 1) * $cut_pitch) / 2}]
  set vias {}
  foreach {cut_layer bottom top rule} {V6 M6 M7 M7_M6 V7 M7 M8 M8_M7} {
    set via [odb::dbVia_create $block "STACK_${cut_layer}_$height"]
    $via setViaGenerateRule [$tech findViaGenerateRule $rule]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut_layer]
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$cut_pitch - $cut}]
    $params setYCutSpacing [expr {$cut_pitch - $cut}]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $via setViaParams $params
    lappend vias $via
  }
  return $vias
}

# STACKS
set half [expr {$piece_width / 2}]
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
proc on_track {x} {
  upvar track_origin origin track_step step
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set placed 0
  set fed {}
  set columns {}
  set index 0
  foreach x $m9($net) {
    if {$index % $every == 0} { lappend columns [on_track $x] }
    incr index
  }
  foreach strap $m6($net) {
    lassign $strap x0 y0 x1 y1 owner
    set height [expr {$y1 - $y0}]
    lassign [stack_vias $height] v6 v7
    set y [expr {($y0 + $y1) / 2}]
    foreach cover $m8($net) {
      lassign $cover a0 b0 a1 b1
      if {$b0 > $y0 || $b1 < $y1} continue
      set low [expr {max($x0, $a0) + $half}]
      set high [expr {min($x1, $a1) - $half}]
      if {$high < $low} continue
      set sites {}
      foreach x $columns {
        if {$x >= $low && $x <= $high} { lappend sites $x }
      }
      if {![llength $sites]} { set sites [list [on_track [expr {($low + $high) / 2}]]] }
      foreach x $sites {
        odb::dbSBox_create $swire $v6 $x $y STRIPE
        odb::dbSBox_create $swire $v7 $x $y STRIPE
        incr placed
        if {$owner ne ""} { dict incr fed $owner }
      }
    }
  }
  puts "$net: $placed M6 to M8 stacks, [dict size $fed] slices fed"
  dict for {owner count} $fed { puts "  $owner $count" }
  if {[dict size $fed] != 8} {
    utl::error FLW 945 "$net reaches [dict size $fed] slices through M8, expected 8"
  }
}
