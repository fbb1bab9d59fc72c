# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry 2 um straps (the most the technology allows), VDD and VSS in turn every 3 um, so a 16 um bump
# pad covers two or three straps of its own rail. In the band and the channels the M6 straps lie exactly under the
# M8 straps, and stacks.tcl joins the two.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -starts_with POWER

# The pattern above leaves each 6 um column one M5 pair, at the die edge in the east, so the port buffers beside the
# slices hung on 4 um of M1 and M2 rail. Each column gets a second pair next to the slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach offset [list 4.2 [expr {double([[$block getDieArea] dx]) / $dbu - 4.5}]] {
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1 \
    -starts_with POWER
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.712 -pitch 6.0 -offset 1.5 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V8 arrays break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRIDS
# A slice's supply pins come in pairs 5.4 um apart, the VSS pin 96 nm below the VDD pin (above it in the mirrored
# copies). Two 2 um straps with the 1 um that the deck wants between them do not fit in a pair's 5.4 um, so the M8
# straps over a slice are 1.7 um wide, one of each net a pair. In the slice's own frame the VDD strap starts at the
# VDD pin's lower edge and covers it, and the VSS strap ends 1 um below that, so that stacks.tcl joins a VSS pin
# through an M7 piece 0.6 um longer than the one of a VDD pin.
set strap_width [expr {round(1.7 * $dbu)}]
set strap_space [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mmu_slice"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]

  # Strap boxes in the slice's frame, then in the die's
  set straps {}
  foreach pin [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach shape [$pin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M6"} continue
      set low [$shape yMin]
      lappend straps [list GROUND [expr {$low - $strap_space - $strap_width}] [expr {$low - $strap_space}]]
      lappend straps [list POWER $low [expr {$low + $strap_width}]]
    }
  }
  set placed {}
  foreach strap $straps {
    lassign $strap kind low high
    if {[$inst getOrient] eq "MX"} {
      lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
    }
    if {$low < 0 || $high > $height} {
      utl::error FLW 1021 "$name: an M8 strap at [expr {double($low) / $dbu}] um leaves the slice"
    }
    lappend placed [list $low $kind]
  }
  set placed [lsort -integer -index 0 $placed]
  if {[llength $placed] < 4} { utl::error FLW 1020 "$name has fewer than two M6 supply pin pairs" }
  lassign [lindex $placed 0] first starts
  set pitch [expr {[lindex $placed 2 0] - $first}]
  set index 0
  foreach strap $placed {
    lassign $strap low kind
    set expected [expr {$first + ($index / 2) * $pitch + ($index % 2) * ($strap_width + $strap_space)}]
    if {$low != $expected} {
      utl::error FLW 1023 "$name: the supply pin pairs are not evenly spaced, so no M8 strap pattern fits them"
    }
    incr index
  }

  utl::info FLW 1022 [format "%s: M8 straps of %.3f um in pairs %.3f um apart, starting with %s at %.3f um" $name \
    [expr {double($strap_width) / $dbu}] [expr {double($pitch) / $dbu}] $starts \
    [expr {double([$box yMin] + $first) / $dbu}]]
  # pdngen measures a macro grid's offset to the centre of the first strap.
  define_pdn_grid -macro -name $name -instances $name -halo {0 0 0 0} -voltage_domains CORE
  add_pdn_stripe -grid $name -layer M8 -width [expr {double($strap_width) / $dbu}] \
    -pitch [expr {double($pitch) / $dbu}] -spacing [expr {double($strap_space) / $dbu}] \
    -offset [expr {double($first + $strap_width / 2) / $dbu}] -starts_with $starts
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}
