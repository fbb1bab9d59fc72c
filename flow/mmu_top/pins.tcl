# PIN REGIONS
# Each slice's share of an event or result bus enters beside that slice: bits s * width / 8 onwards of every bus,
# and scan bits 12s to 12s + 11. The top's own controls and chains enter beside the band, and AXI on the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_buses {enq_valid enq_port enq_priority enq_cells credit_valid credit_port credit_priority credit_cells
  credit_headroom egress_paused}
set east_buses {admit_valid admit_accept admit_headroom pause_valid pause_xoff watchdog_storm slice_ready}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^([a-z_]+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend bits $bus $bit
  }
}

set band_low {}
foreach inst [$block getInsts] {
  if {![regexp {u_slice_([0-7])$} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$index == 4} { set band_low $high }
  if {$index == 3} { set band_high $low }
  set west {}
  set east {}
  foreach bus [concat $west_buses $east_buses] {
    set width [llength [dict get $bits $bus]]
    if {$width % 8} {
      utl::error FLW 950 "$bus has $width bits, which do not split over eight slices"
    }
    set share [expr {$width / 8}]
    for {set bit [expr {$index * $share}]} {$bit < ($index + 1) * $share} {incr bit} {
      if {$bus in $west_buses} { lappend west "$bus\[$bit\]" } else { lappend east "$bus\[$bit\]" }
    }
  }
  for {set bit [expr {12 * $index}]} {$bit < 12 * $index + 12} {incr bit} {
    lappend west "scan_in\[$bit\]"
    lappend east "scan_out\[$bit\]"
  }
  set_io_pin_constraint -region left:$low-$high -pin_names $west
  set_io_pin_constraint -region right:$low-$high -pin_names $east
}

set_io_pin_constraint -region left:$band_low-$band_high \
  -pin_names {clk rst_n scan_enable test_mode scan_in[96] scan_in[97] scan_in[98]}
set_io_pin_constraint -region right:$band_low-$band_high -pin_names {scan_out[96] scan_out[97] scan_out[98]}

# AXI4-Lite pins are spread evenly over the middle 60% of the north edge. Left to the pin placer, all 123 gathered
# over 30 um at the east end, and the AXI logic behind them overflowed the north strip, the east column and the gap
# below slice 0. The core's M5 straps are 0.12 um wide, which needs 72 nm to a pin's edge: at the default clearance
# of 48 nm to the pin's centre line, four pins stood 48 nm from a VSS strap (top route 2).
source $::env(PROJECT_DIR)/flow/common/pins.tcl
set die [$block getDieArea]
place_ports_on_edge [ports_matching {axi_clk axi_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq}] north \
  [expr {([$die xMin] + 0.2 * [$die dx]) / $dbu}] [expr {([$die xMin] + 0.8 * [$die dx]) / $dbu}] M5 0.084
