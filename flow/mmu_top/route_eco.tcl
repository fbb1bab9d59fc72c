source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
# Extraction drops the router's patch wires from the database that it works on, so it runs in a session of its own
# on the file. Every net is estimated first, so that the nets which the repair adds get an estimate, and the
# extracted parasitics replace the estimates of all others at both corners.
set spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/5_2_route_pre_eco.odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) \
  -threads $::env(NUM_CORES) -no_init -no_splash -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 1042 [format "%s, %s corner: setup %.1f ps, hold %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_slack extracted

# CELLS AND NETS BEFORE
set block [ord::get_db_block]
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}
set cells_before [cell_state $block]
set pins_before [net_pins $block]

source [file dirname [info script]]/route.tcl
global_route -start_incremental

# REPAIR
# Far-load slew (route.tcl), slew and capacitance, setup where it misses, then hold. Every buffer here costs a
# route of its nets. The hold margin is small for the same reason: the misses were a few ps
# on scan links.
repair_load_slew $::env(FAR_LOAD_SLEW_LIMIT) $::env(FAR_LOAD_SLEW_MARGIN) $::env(FAR_LOAD_BUFFER) far_load_eco
repair_design -verbose

# SETUP IN FUNC
# The slices' views carry the slices' derates in their check arcs, which the repair after the tree met with a
# margin on estimated wires. Where the extracted wires still miss setup, with scan_enable and test_mode held at 0
# as sign-off holds them in func and mbist, the repair takes it back to zero before hold is repaired. Buffer
# removal is left out: on the routed top with spares its first move stopped global routing with GRT-0703 (no
# segment at the pin), since the merged net's wires no longer reach the pins that it gathers.
set test_ports [get_ports {scan_enable test_mode}]
set_case_analysis 0 $test_ports
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
  report_slack "setup repaired, func"
}
unset_case_analysis $test_ports

# HOLD BY MODE
# The flow's constraints leave scan_enable and test_mode free, which times the scan enable's own tree at the
# functional clock (up to -80 ps of hold at global route in top route 4). Sign-off holds both constant in every
# mode, so hold is repaired with them held as in func and mbist, then as in scan_shift.
foreach {mode value} {func 0 scan_shift 1} {
  set_case_analysis $value $test_ports
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  report_slack "repaired, $mode"
  unset_case_analysis $test_ports
}

# LEGALIZE
# Only new and resized cells may move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# NETS ROUTED AGAIN
# A net loses its wires when its pins changed or when one of its cells is new, resized or moved.
set changed {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set changed $name 1 }
}
set cells_after [cell_state $block]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
  }
}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 1041 "[expr {[dict size $cells_after] - [dict size $cells_before]}] cells added,\
  [dict size $changed] nets routed again"
global_route -end_incremental
global_connect

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
if {![design_is_routed]} { utl::error FLW 1043 "nets are left unrouted after the ECO" }
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
