source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

# CONNECTIONS
# Spares and tie nets are dont_touch, so each is released for its edit and held again after it.
set ::eco_nets {}
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}
proc eco_release {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    return 1
  }
  return 0
}
proc eco_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 1090 "ECO: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { utl::error FLW 1091 "ECO: no pin $pin_name on $inst_name" }
  if {$net_name eq ""} { utl::error FLW 1092 "ECO: no net for $inst_name/$pin_name" }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [eco_release $old]
    $iterm disconnect
    if {$old_held} { $old setDoNotTouch 1 }
    dict set ::eco_nets [$old getName] 1
  }
  set net [eco_net $net_name]
  $iterm connect $net
  dict set ::eco_nets $net_name 1
  if {$held} { $inst setDoNotTouch 1 }
}
proc eco_connect_port {port_name net_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { utl::error FLW 1093 "ECO: no port $port_name" }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    dict set ::eco_nets [$old getName] 1
  }
  $bterm connect [eco_net $net_name]
  dict set ::eco_nets $net_name 1
}

source [file dirname [info script]]/../common/route_changed.tcl
set ::route_changed_setup [file dirname [info script]]/../mmu_top/route.tcl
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
