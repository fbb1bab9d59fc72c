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
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.712 -pitch 6.0 -offset 1.5 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V8 arrays break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRIDS
# Over each slice the M8 straps follow that copy's own M6 supply pins, VDD over a VDD pin and VSS over a VSS pin.
# A strap's centre is put on a pin's centre, so the mirrored copies get their own offsets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mmu_slice"} continue
  foreach net {VDD VSS} {
    set centres($net) {}
    foreach shape [supply_pin_shapes $inst $net M6] {
      lappend centres($net) [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
    }
    set centres($net) [lsort -integer -unique $centres($net)]
    if {[llength $centres($net)] < 2} {
      utl::error FLW 940 "[$inst getName] has fewer than two M6 straps of $net"
    }
  }

  # The strap pitch is a multiple of the pins' period. pdngen wants the VSS strap in the first half of it, at
  # least 3 um (2 um of strap and 1 um of space) from the VDD strap.
  set box [$inst getBBox]
  set first [lindex $centres(VDD) 0]
  foreach centre $centres(VDD) {
    if {$centre - 1 * $dbu >= [$box yMin]} { set first $centre; break }
  }
  set period [expr {[lindex $centres(VDD) 1] - [lindex $centres(VDD) 0]}]
  set apart 0
  for {set pitch $period} {$pitch <= 8 * $period && !$apart} {incr pitch $period} {
    foreach centre $centres(VSS) {
      set offset [expr {(($centre - $first) % $pitch + $pitch) % $pitch}]
      if {$offset >= 3 * $dbu && 2 * $offset <= $pitch && $offset > $apart} { set apart $offset }
    }
  }
  incr pitch -$period
  if {!$apart} {
    utl::error FLW 941 "[$inst getName]: no M8 strap pattern fits the M6 supply pins"
  }

  set name [$inst getName]
  utl::info FLW 942 [format "%s: M8 pitch %.3f um, VSS %.3f um above VDD, first VDD at %.3f um" $name \
    [expr {double($pitch) / $dbu}] [expr {double($apart) / $dbu}] [expr {double($first) / $dbu}]]
  define_pdn_grid -macro -name $name -instances $name -halo {0 0 0 0} -voltage_domains CORE
  add_pdn_stripe -grid $name -layer M8 -width 2.0 -pitch [expr {double($pitch) / $dbu}] \
    -spacing [expr {double($apart) / $dbu - 2.0}] -offset [expr {double($first - [$box yMin]) / $dbu}] \
    -starts_with POWER
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}
