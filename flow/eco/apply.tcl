source [file dirname [info script]]/session.tcl

# CELLS BEFORE
# A metal-only change moves, adds and removes no cell, so every cell's master and place is kept to compare.
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set cells_before [cell_state $block]

source [file dirname [info script]]/../common/route_changed.tcl
set ::route_changed_setup [file dirname [info script]]/../mmu_top/route.tcl
set ::route_changed_patch_corners 1
source $::env(ECO_EDITS)
global_connect

# CELLS AFTER
set cells_after [cell_state $block]
if {$cells_after ne $cells_before} {
  utl::error FLW 1095 "ECO: cells were added, removed, resized or moved"
}

# ROUTING
# Every net whose pins changed loses its wires, and those nets alone are routed, with every other wire of the base
# held where it is (route_changed.tcl).
set names {}
dict for {name flag} $::eco_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend names $name }
}
utl::info FLW 1094 "ECO: [llength $names] nets routed again"
route_changed_nets $names $::env(RESULTS_DIR)/eco_route
if {![design_is_routed]} { utl::error FLW 1096 "ECO: nets are left unrouted" }
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
