# M5 STRAP ENDS AT THE SLICES' PIN EDGES
# The core grid's M5 straps in the gaps run to the M6 strap at a slice's edge, 0.17 um from its M5 pins. A strap is
# 0.12 um wide and needs 72 nm to any wire, so a pin on a track beside one could be reached only by a jog that the
# router did not find: 12 spacing markers at slice 6's band-side pins (top route 2). A strap that comes within
# 0.1 um of such a pin's track now ends 0.5 um from the slice, and the vias on the part removed go with it. The gap's
# rails keep the other straps.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.5 * $dbu)}]
set beside [expr {round(0.1 * $dbu)}]

set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mmu_slice"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set on_m5 0
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M5"} { set on_m5 1 }
      }
    }
    if {!$on_m5} continue
    set rect [$iterm getBBox]
    if {[$rect yMin] <= [$box yMin]} {
      lappend edges [list [$box yMin] -1 [$rect xMin] [$rect xMax]]
    } elseif {[$rect yMax] >= [$box yMax]} {
      lappend edges [list [$box yMax] 1 [$rect xMin] [$rect xMax]]
    }
  }
}
if {![llength $edges]} { utl::error FLW 1050 "no M5 pin on a slice's north or south edge" }

set trimmed 0
set removed_vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set cuts {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      set low [$box yMin]
      set high [$box yMax]
      foreach edge $edges {
        lassign $edge y side x0 x1
        if {$x1 < [$box xMin] - $beside || $x0 > [$box xMax] + $beside} continue
        if {$side > 0 && $low >= $y && $low < $y + $reach} {
          lappend cuts [list [$box xMin] [$box xMax] $low [expr {$y + $reach}]]
          set low [expr {$y + $reach}]
        }
        if {$side < 0 && $high <= $y && $high > $y - $reach} {
          lappend cuts [list [$box xMin] [$box xMax] [expr {$y - $reach}] $high]
          set high [expr {$y - $reach}]
        }
      }
      if {$low == [$box yMin] && $high == [$box yMax]} continue
      lappend cuts [list replace $box $low $high]
    }
    foreach cut $cuts {
      if {[lindex $cut 0] ne "replace"} continue
      lassign $cut - box low high
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x0 x1 old_low old_high
      odb::dbSBox_destroy $box
      if {$high > $low} { odb::dbSBox_create $swire $layer $x0 $low $x1 $high STRIPE }
      lappend ends($net) [list $x0 $x1 $old_low $old_high $low $high]
      incr trimmed
    }
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach cut $cuts {
        if {[lindex $cut 0] eq "replace"} continue
        lassign $cut x0 x1 y0 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [$box xMax] - [$box xMin] < 2 * $dbu} {
          odb::dbSBox_destroy $box
          incr removed_vias
          break
        }
      }
    }
  }
}
utl::info FLW 1051 "$trimmed M5 straps end 0.5 um short of the slices' pin edges, $removed_vias vias removed"
if {!$trimmed} { utl::error FLW 1052 "no M5 strap came near a slice's M5 pins" }

# JOINS KEPT
# Where the M6 strap of a trimmed strap's net lies in the part removed, the strap would lose its only join to M6:
# in the gap between slices 5 and 6 the VSS M6 strap lies 0.17 um from slice 6, and 17 trimmed VSS straps ended
# 44 nm above it, so that the gap's rails hung on two straps (6.1% of drop in the IR map of top route 5). Each such
# M6 strap gets a second M6 strip of its net beside it, 32 nm off (the deck's vertical M6 spacing) on the trimmed
# straps' side and as wide as the strap, since a V5 cut spans its M6 exactly. The trimmed straps join the strip by
# the core grid's own V5 arrays, and the strip joins the strap's M7 joints, each lengthened over it with a V6 array
# of its stack. The M5 ends near the pins stay free.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set grid 32
set strip_pad [expr {round(0.6 * $dbu)}]
set strips 0
set strip_vias 0
set strip_joints 0
foreach net {VDD VSS} other {VSS VDD} {
  if {![info exists ends($net)]} continue
  set shapes [dict create M5 {} M6 {} M7 {}]
  set v5_by_size [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
          dict set v5_by_size [expr {[$box xMax] - [$box xMin]}],[expr {[$box yMax] - [$box yMin]}] $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set other_m6 {}
  set other_m7 {}
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M6 { lappend other_m6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M7 { lappend other_m7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }

  # Trimmed straps that kept no M6 strap of their net, grouped by the M6 strap that they left
  set lost [dict create]
  foreach end $ends($net) {
    lassign $end x0 x1 old_low old_high low high
    set kept 0
    set left {}
    foreach strap [dict get $shapes M6] {
      lassign $strap a0 b0 a1 b1
      if {$a0 > $x0 || $a1 < $x1} continue
      if {$b0 >= $low && $b1 <= $high} { set kept 1 }
      if {$b0 >= $old_low && $b1 <= $old_high && ($b1 <= $low || $b0 >= $high)} { set left $strap }
    }
    if {$kept || $left eq ""} continue
    dict lappend lost $left [list $x0 $x1 $low $high]
  }

  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  dict for {strap straps} $lost {
    lassign $strap a0 b0 a1 b1
    set height [expr {$b1 - $b0}]
    set x0 [lindex [lsort -integer -index 0 $straps] 0 0]
    set x1 [lindex [lsort -integer -index 1 $straps] end 1]
    set x0 [expr {max($a0, (($x0 - $strip_pad) / $grid) * $grid)}]
    set x1 [expr {min($a1, (($x1 + $strip_pad + $grid - 1) / $grid) * $grid)}]
    set low [lindex [lsort -integer -index 2 $straps] end 2]
    set high [lindex [lsort -integer -index 3 $straps] 0 3]
    if {$b1 <= $low} {
      set y0 [expr {((max($b1 + $grid, $low) + $grid - 1) / $grid) * $grid}]
      set y1 [expr {$y0 + $height}]
    } else {
      set y1 [expr {(min($b0 - $grid, $high) / $grid) * $grid}]
      set y0 [expr {$y1 - $height}]
    }
    foreach shape $other_m6 {
      lassign $shape c0 d0 c1 d1
      if {$c0 < $x1 && $c1 > $x0 && $d0 < $y1 + $grid && $d1 > $y0 - $grid} {
        utl::error FLW 1053 "the $net M6 strip at [expr {double($y0) / $dbu}] um would meet the $other M6 strap at\
          [expr {double($d0) / $dbu}] um"
      }
    }
    odb::dbSBox_create $swire $m6 $x0 $y0 $x1 $y1 STRIPE
    incr strips

    # V5 arrays on every strap of the net that crosses the strip
    foreach shape [dict get $shapes M5] {
      lassign $shape c0 d0 c1 d1
      if {$c0 < $x0 || $c1 > $x1 || $d0 > $y0 || $d1 < $y1} continue
      set key [expr {$c1 - $c0}],$height
      if {![dict exists $v5_by_size $key]} {
        utl::error FLW 1054 "no V5 array of the core grid fits a [expr {double($c1 - $c0) / $dbu}] um $net strap on the strip"
      }
      odb::dbSBox_create $swire [dict get $v5_by_size $key] [expr {($c0 + $c1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr strip_vias
    }

    # The strap's M7 joints, lengthened over the strip
    set joints 0
    foreach shape [dict get $shapes M7] {
      lassign $shape c0 d0 c1 d1
      if {$c0 < $x0 || $c1 > $x1 || $d0 > $b0 || $d1 < $b1} continue
      set low [expr {min($d0, $y0)}]
      set high [expr {max($d1, $y1)}]
      foreach piece $other_m7 {
        lassign $piece e0 f0 e1 f1
        if {$e0 < $c1 && $e1 > $c0 && $f0 < $high + 72 && $f1 > $low - 72} {
          utl::error FLW 1055 "the $net M7 joint at x [expr {double($c0) / $dbu}] um would come within 72 nm of $other"
        }
      }
      set via [$block findVia "STACK_V6_[expr {$c1 - $c0}]_$height"]
      if {$via eq "NULL"} { utl::error FLW 1056 "no stack V6 array for a [expr {$c1 - $c0}] nm joint" }
      odb::dbSBox_create $swire $m7 $c0 $low $c1 $high STRIPE
      odb::dbSBox_create $swire $via [expr {($c0 + $c1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr joints
    }
    if {!$joints} {
      utl::error FLW 1057 "the $net M6 strip at [expr {double($y0) / $dbu}] um meets no M7 joint of its strap"
    }
    incr strip_joints $joints
    utl::info FLW 1058 [format "%s: %d trimmed straps joined by an M6 strip at %.3f to %.3f um, x %.3f to %.3f um,\
      with %d M7 joints" $net [llength $straps] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $joints]
  }
}
utl::info FLW 1059 "$strips M6 strips keep the trimmed straps' joins: $strip_vias V5 arrays, $strip_joints M7 joints"
