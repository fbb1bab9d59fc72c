read_db $::env(CHECK_ODB)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  error "no macro matches $pattern"
}

# STAGE LOG
# The SDC with the unmatched query is read here as the synthesis stage would read it, and the session output
# stands in for that stage's log.
tee -file $::env(BAD_LOG) [list read_sdc {*}[lrange $::env(CHECK_SDC) 0 0]]
tee -file $::env(BAD_LOG) -append [list read_sdc {*}[lrange $::env(CHECK_SDC) 1 1]]

# MACROS
# odb moves no FIRM instance, so each macro is released and fixed again.
[macro {u_config.lookup*1*.copy.memory}] setPlacementStatus PLACED

set watchdog [macro {u_watchdog.store.memory}]
$watchdog setPlacementStatus PLACED
$watchdog setOrient R90
$watchdog setPlacementStatus FIRM

# Moved 3 um west over its neighbour, and 10 nm north off the M4 tracks.
set copy [macro {u_config.lookup*3*.copy.memory}]
lassign [$copy getLocation] x y
$copy setPlacementStatus PLACED
$copy setLocation [expr {$x - 3 * $dbu}] [expr {$y + 10}]
$copy setPlacementStatus FIRM

set copy [macro {u_config.lookup*0*.copy.memory}]
lassign [$copy getLocation] x y
$copy setPlacementStatus PLACED
$copy setLocation $x [expr {$y + $dbu}]
$copy setPlacementStatus FIRM

# SUPPLIES
# The copy starts from a fully connected netlist, so that only the two pins below are wrong.
global_connect
set vdd [$block findNet VDD]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    [$inst findITerm VDD] disconnect
    puts "VDD of [$inst getName] disconnected"
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    set ground [$inst findITerm VSS]
    $ground disconnect
    $ground connect $vdd
    puts "VSS of [$inst getName] on VDD"
    break
  }
}

write_db $::env(BAD_ODB)
