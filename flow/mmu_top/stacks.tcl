# M6 TO M8 STACKS
# M6 and M8 both run east to west, and pdngen would join them with M7 bars as long as their overlap, closing every
# M7 track over the slices. Each joint is a stack instead: a V6 array on a slice pin, an M7 piece from the pin to
# the M8 strap of its net, and a V7 array over the strap. Stacks stand in columns 6 um apart over every slice, one
# column on the pins' centre line, and every pin of both nets has a stack in every column that its strap reaches.
# The VSS and VDD pieces of a pair share the column's track and end 96 nm apart, which the deck's 72 nm spacing
# allows.
#
# Pieces are centred on an M7 track. Pieces 0.544 um wide and off the track grid left 33 shorts and spacing errors
# that the detailed router could not clear on the signal tracks beside them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set cut 32
set cut_pitch 78
set end 11
set margin 50
set column_pitch [expr {6 * $dbu}]

# The solver puts each pin's share of a slice's current on the middle of the pin, so the centre column is twice
# as wide and takes 28 V6 cuts a pin instead of 16.
set piece_width 288
set centre_width 544

# VIA ARRAYS
# Cuts 78 nm apart, since the deck wants 45 nm between V6 cuts.
proc stack_via {cut_layer width height} {
  upvar block block tech tech cut cut cut_pitch cut_pitch end end
  set name "STACK_${cut_layer}_${width}_$height"
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  lassign [dict get {V6 {M6 M7 M7_M6} V7 {M7 M8 M8_M7}} $cut_layer] bottom top rule
  set rows [expr {($height - 2 * $end - $cut) / $cut_pitch + 1}]
  set columns [expr {($width - 2 * $end - $cut) / $cut_pitch + 1}]
  set via [odb::dbVia_create $block $name]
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
  foreach side {Bottom Top} {
    $params setX${side}Enclosure [expr {($width - $cut - ($columns - 1) * $cut_pitch) / 2}]
    $params setY${side}Enclosure [expr {($height - $cut - ($rows - 1) * $cut_pitch) / 2}]
  }
  $via setViaParams $params
  return $via
}

# STACK COLUMNS
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mmu_slice"} { lappend slices $inst }
}
set pins [supply_pin_shapes [lindex $slices 0] VDD M6]
lassign [lindex $pins 0] pin_west - pin_east -
proc on_track {x origin step} {
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}
set centre [on_track [expr {($pin_west + $pin_east) / 2}] $track_origin $track_step]
set columns [list [list $centre $centre_width]]
for {set offset $column_pitch} {$centre - $offset - $piece_width / 2 >= $pin_west} {incr offset $column_pitch} {
  foreach x [list [expr {$centre - $offset}] [expr {$centre + $offset}]] {
    lappend columns [list [on_track $x $track_origin $track_step] $piece_width]
  }
}
set columns [lsort -integer -index 0 $columns]
foreach inst $slices {
  foreach net {VDD VSS} {
    foreach pin [supply_pin_shapes $inst $net M6] {
      if {[lindex $pin 0] != $pin_west || [lindex $pin 2] != $pin_east} {
        utl::error FLW 1030 "[$inst getName]: the $net pins do not all span $pin_west to $pin_east"
      }
    }
  }
}

# STACKS
set stacks 0
set per_pin {}
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst $slices {
    set box [$inst getBBox]
    foreach pin [supply_pin_shapes $inst $net M6] {
      lassign $pin - y0 - y1

      # The strap of the pin's own pair: the nearest one of its net over the slice
      set best ""
      foreach strap $straps {
        lassign $strap a0 b0 a1 b1
        if {$a0 > $centre || $a1 < $centre || $b0 < [$box yMin] || $b1 > [$box yMax]} continue
        set distance [expr {max(0, $b0 - $y1, $y0 - $b1)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $a0 $b0 $a1 $b1] }
      }
      if {$best eq "" || [lindex $best 0] > 1.2 * $dbu} {
        utl::error FLW 1031 "[$inst getName]: no M8 strap of $net within 1.2 um of the pin at [expr {$y0 / $dbu}] um"
      }
      lassign $best - a0 b0 a1 b1
      set low [expr {min($y0, $b0 + $margin)}]
      set high [expr {max($y1, $b1 - $margin)}]
      set count 0
      foreach column $columns {
        lassign $column x width
        set half [expr {$width / 2}]
        if {$x - $half < $a0 || $x + $half > $a1} continue
        odb::dbSBox_create $swire $m7 [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
        odb::dbSBox_create $swire [stack_via V6 $width [expr {$y1 - $y0}]] $x [expr {($y0 + $y1) / 2}] STRIPE
        odb::dbSBox_create $swire [stack_via V7 $width [expr {$b1 - $b0 - 2 * $margin}]] $x \
          [expr {($b0 + $b1) / 2}] STRIPE
        incr stacks
        incr count
      }
      dict incr per_pin $count
    }
  }
}

# CHANNEL STACKS
# In the band, the gaps and the west and east columns the core grid's M6 straps lie under M8 straps of their own
# net, and the same stacks join them: in the slices' columns where the overlap reaches one, else one stack in the
# middle of the overlap.
set channel_stacks 0
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set m6 {}
  set m8 {}
  foreach wire [[$block findNet $net] getSWires] {
    if {[$wire getId] == [$swire getId]} continue
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        M6 { lappend m6 $shape }
        M8 { lappend m8 $shape }
      }
    }
  }
  foreach strap $m6 {
    lassign $strap x0 y0 x1 y1
    foreach cover $m8 {
      lassign $cover a0 b0 a1 b1
      if {$b0 > $y0 - $margin || $b1 < $y1 + $margin} continue
      set low [expr {max($x0, $a0) + $piece_width / 2}]
      set high [expr {min($x1, $a1) - $piece_width / 2}]
      if {$high < $low} continue
      set sites {}
      foreach column $columns {
        set x [lindex $column 0]
        if {$x >= $low && $x <= $high} { lappend sites $x }
      }
      if {![llength $sites]} {
        set x [on_track [expr {($low + $high) / 2}] $track_origin $track_step]
        if {$x >= $low && $x <= $high} { lappend sites $x }
      }
      foreach x $sites {
        set half [expr {$piece_width / 2}]
        odb::dbSBox_create $swire $m7 [expr {$x - $half}] [expr {$b0 + $margin}] [expr {$x + $half}] \
          [expr {$b1 - $margin}] STRIPE
        odb::dbSBox_create $swire [stack_via V6 $piece_width [expr {$y1 - $y0}]] $x [expr {($y0 + $y1) / 2}] STRIPE
        odb::dbSBox_create $swire [stack_via V7 $piece_width [expr {$b1 - $b0 - 2 * $margin}]] $x \
          [expr {($b0 + $b1) / 2}] STRIPE
        incr channel_stacks
      }
    }
  }
}
utl::info FLW 1034 "$channel_stacks stacks in the band and the channels"
if {!$channel_stacks} { utl::error FLW 1035 "no stack joins the band's or the channels' M6 straps to M8" }

# GAP JOINTS
# The M6 straps in the gaps between slices and in the north strip have no M8 strap of their own net over them, since
# pdngen drops the channels' M8 straps that come within 1 um of the slices' straps. Without a joint, the cells there
# would hang on their rails from the west and east columns. Each such M6 strap is joined instead to the nearest
# strap of its net over the slice beside it, by a longer M7 piece in every second stack column, VDD in the even and
# VSS in the odd ones. A piece crosses no strap of the other net, so it meets only pieces of its own net. It takes
# its column's width, so that over the strap its V7 array is the slice stack's own: a 0.288 um joint over the
# 0.544 um centre stacks put two cut arrays 30 nm apart and bent the M7 (V7.S.1-2-3 and M7.AUX.3, top route 2).
#
# A slice's outline is counted 0.5 um in from each edge, where the slice keeps no shape that a strap meets: with the
# slice's abstract of release 1.2, pdngen left the VDD M6 strap of the gap between slices 5 and 6 at 115.90 um, 0.11
# um inside slice 5's outline, where release 1.1 had it at 114.36 um inside the gap. Counted by the outline, that
# strap was no gap strap and got no joint, so the gap's cells hung on their rails from the columns (VDD 3.6% in the
# IR map, runs/signoff_make_3.rst).
set gap_joints 0
proc channel_height {slices y0 y1} {
  set inset [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set below [[[ord::get_db_block] getDieArea] yMin]
  set above [[[ord::get_db_block] getDieArea] yMax]
  foreach inst $slices {
    set box [$inst getBBox]
    set top [expr {[$box yMax] - $inset}]
    set bottom [expr {[$box yMin] + $inset}]
    if {$top <= $y1 && $top > $below} { set below $top }
    if {$bottom >= $y0 && $bottom < $above} { set above $bottom }
  }
  return [expr {$above - $below}]
}
foreach net {VDD VSS} {
  set gap_m6($net) {}
  set gap_m8($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        M6 { lappend gap_m6($net) $shape }
        M8 { lappend gap_m8($net) $shape }
      }
    }
  }
}
foreach net {VDD VSS} other {VSS VDD} parity {0 1} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set m8 $gap_m8($net)
  foreach strap $gap_m6($net) {
    lassign $strap x0 y0 x1 y1
    if {$x1 - $x0 < $pin_east - $pin_west || [channel_height $slices $y0 $y1] > 10 * $dbu} continue
    set covered 0
    foreach cover $m8 {
      lassign $cover a0 b0 a1 b1
      if {$b0 <= $y0 && $b1 >= $y1 && $a1 - $a0 > 20 * $dbu} { set covered 1 }
    }
    if {$covered} continue
    set joined 0
    for {set index $parity} {$index < [llength $columns]} {incr index 2} {
      lassign [lindex $columns $index] x width
      set half [expr {$width / 2}]
      set best ""
      foreach cover $m8 {
        lassign $cover a0 b0 a1 b1
        if {$a0 > $x - $half || $a1 < $x + $half} continue
        set distance [expr {max(0, $b0 - $y1, $y0 - $b1)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        set crossed 0
        foreach block_strap $gap_m8($other) {
          lassign $block_strap c0 d0 c1 d1
          if {$c0 > $x + $half || $c1 < $x - $half} continue
          if {$d0 < max($y1, $b1) && $d1 > min($y0, $b0)} { set crossed 1 }
        }
        if {!$crossed} { set best [list $distance $b0 $b1] }
      }
      if {$best eq "" || [lindex $best 0] > 5 * $dbu} continue
      lassign $best - b0 b1
      odb::dbSBox_create $swire $m7 [expr {$x - $half}] [expr {min($y0, $b0 + $margin)}] [expr {$x + $half}] \
        [expr {max($y1, $b1 - $margin)}] STRIPE
      odb::dbSBox_create $swire [stack_via V6 $width [expr {$y1 - $y0}]] $x [expr {($y0 + $y1) / 2}] STRIPE
      odb::dbSBox_create $swire [stack_via V7 $width [expr {$b1 - $b0 - 2 * $margin}]] $x \
        [expr {($b0 + $b1) / 2}] STRIPE
      incr joined
    }
    if {!$joined} {
      utl::error FLW 1037 "the $net M6 strap at [expr {double($y0) / $dbu}] um has no M8 strap of its net within 5 um"
    }
    incr gap_joints $joined
  }
}
utl::info FLW 1036 "$gap_joints joints from the gaps' M6 straps to the slices' M8 straps"

# M7 CLEARANCE
# No M7 piece of one net may touch or come within 72 nm of a piece of the other in the same column.
set pieces {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      dict lappend pieces [expr {([$box xMin] + [$box xMax]) / 2}] [list $net [$box yMin] [$box yMax]]
    }
  }
}
dict for {x list} $pieces {
  set reach [dict create VDD -1 VSS -1]
  foreach piece [lsort -integer -index 1 $list] {
    lassign $piece net low high
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    if {[dict get $reach $other] + 72 > $low} {
      utl::error FLW 1038 "M7 pieces of VDD and VSS at x [expr {double($x) / $dbu}] um come within 72 nm at\
        [expr {double($low) / $dbu}] um"
    }
    dict set reach $net [expr {max([dict get $reach $net], $high)}]
  }
}

# pdngen shortens the slices' M8 straps where they meet the channels' own straps, so the outer columns miss a few
# pins. Every pin must keep all but the two outer columns on either side.
set counts [lsort -integer [dict keys $per_pin]]
utl::info FLW 1032 "[llength $columns] stack columns, $stacks stacks; stacks a pin (pins):\
  [join [lmap count $counts { format "%d (%d)" $count [dict get $per_pin $count] }] {, }]"
if {[lindex $counts 0] < [llength $columns] - 4} {
  utl::error FLW 1033 "a slice pin has [lindex $counts 0] stacks, fewer than [expr {[llength $columns] - 4}]"
}

# TRACK RESERVATION
# Each column is an M7 obstruction over the slice's height, so that the north to south trunks take the tracks
# between the columns and no signal runs through a column between two pieces.
foreach inst $slices {
  set box [$inst getBBox]
  foreach column $columns {
    lassign $column x width
    odb::dbObstruction_create $block $m7 [expr {$x - $width / 2}] [$box yMin] [expr {$x + $width / 2}] [$box yMax]
  }
}

# SLICE EDGES
# A trunk on the last M7 tracks over a slice dropped onto M6 inside the slice's outline and across its east pins
# (three shorts at slices 2 and 4, top route 2). The outer 0.5 um of M7 over each slice is kept free, so that a
# trunk along the edge runs in the column beside it.
set edge [expr {round(0.5 * $dbu)}]
foreach inst $slices {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + $edge}] [$box yMax]
  odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $edge}] [$box yMin] [$box xMax] [$box yMax]
}

source [file dirname [info script]]/strap_ends.tcl
