read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y

proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  error "no macro matches $pattern"
}

# LEGAL START
# The cell rules are judged only on a legal placement, so the copy is legalized first when it comes from global
# placement.
detailed_placement

# WEST PIN ON THE EAST EDGE
set port {enq_valid[0]}
set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
place_pin -pin_name $port -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]] -pin_size {0.48 0.048} -force_to_die_boundary

# BAND PIN ON M7
set port {pool_free[0]}
set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
place_pin -pin_name $port -layer M7 -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {[$die yMin] / double($dbu)}]] -pin_size {0.064 0.64} -force_to_die_boundary

# ROTATED CONFIGURATION COPY
# odb moves no FIRM instance, so each macro is released and fixed again. The copy keeps its lower-left corner.
set copy [macro {u_config.lookup*0*.copy.memory}]
lassign [$copy getLocation] x y
$copy setPlacementStatus PLACED
$copy setOrient R180
$copy setLocation $x $y
$copy setPlacementStatus FIRM

# WATCHDOG STORE OFF THE NORTH EDGE
set watchdog [macro {u_watchdog.store.memory}]
lassign [$watchdog getLocation] x y
$watchdog setPlacementStatus PLACED
$watchdog setLocation $x [expr {$y - 4 * $row_height}]
$watchdog setPlacementStatus FIRM

# CELL IN A KEEP-OUT
# A buffer on the rows just east of the south-east configuration copy, inside its halo.
set copy_box [[macro {u_config.lookup*3*.copy.memory}] getBBox]
set keepout_x [expr {$row_x + (([$copy_box xMax] - $row_x) / $site_width + 2) * $site_width}]
set keepout_y [expr {$row_y + (([$copy_box yMin] - $row_y) / $row_height + 4) * $row_height}]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation $keepout_x $keepout_y
    set moved [$inst getName]
    break
  }
}
puts "moved $moved into the keep-out"

# UTILIZATION ABOVE THE LIMIT
# Decap cells stacked on the first site of the core raise the cell area to 56% of the core.
set decap [$db findMaster DECAPx10_ASAP7_75t_R]
set decap_area [expr {[$decap getWidth] * [$decap getHeight]}]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set added 0
while {$used < 0.56 * $core_area} {
  set inst [odb::dbInst_create $block $decap "utilization_decap_$added"]
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus PLACED
  set used [expr {$used + $decap_area}]
  incr added
}
puts "$added decaps added"

# BROKEN CHAIN
# The SI pin of the hundredth flop of chain 5 is cut, so the chain ends at the flop before it.
set stream [open $::env(CHECK_CHAINS)]
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] eq "5"} { set cut [lindex $line 101] }
}
close $stream
[[$block findInst $cut] findITerm SI] disconnect
puts "SI of $cut disconnected"

# SCAN ENABLE CUT
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
[$gate findITerm SE] disconnect
puts "SE of [$gate getName] disconnected"

# STRAP ON M4
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer M4] [$core xMin] [$core yMin] [expr {[$core xMin] + 2000}] \
  [expr {[$core yMin] + 96}] STRIPE

write_db $::env(BAD_ODB)
