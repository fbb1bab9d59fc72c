# M5 STRAP ENDS AT THE SLICES' PIN EDGES
# The core grid's M5 straps in the gaps run to the M6 strap at a slice's edge, 0.17 um from its M5 pins. A strap is
# 0.12 um wide and needs 72 nm to any wire, so a pin on a track beside one could be reached only by a jog that the
# router did not find: 12 spacing markers at slice 6's band-side pins (top route 2). A strap that comes within
# 0.1 um of such a pin's track now ends 0.5 um from the slice, and the vias on the part removed go with it. The gap's
# rails keep the other straps.
set block [ord::get_db_block]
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
      lassign [list [$box xMin] [$box xMax]] x0 x1
      odb::dbSBox_destroy $box
      if {$high > $low} { odb::dbSBox_create $swire $layer $x0 $low $x1 $high STRIPE }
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
