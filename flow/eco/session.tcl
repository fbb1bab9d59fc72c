# The routed base database with the top's constraints, and the procedures that connect spares to nets, for the
# ECO (apply.tcl) and its estimate (estimate.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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
