source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# GLOBAL ROUTE
# The stock step cannot serve the top. FastRoute counts M7 over the slices as blocked, as it does for the layer
# above a macro obstructed up to M6, so it ran the north to south nets on M3 and M5 through the slices. CUGR sees M7,
# but after the stock pin_access it overflowed by 536 and left nets that the parasitic estimate cannot trace
# (RSZ-0074). Here CUGR routes from the pin shapes, and the detailed router finds its own access points later.
source [file dirname [info script]]/route.tcl
global_route -use_cugr -verbose
set straight_legs [plan_straight_legs $::env(OBJECTS_DIR)/global_route.segments]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# REPAIR
# Slew and capacitance are repaired on the global routes, and the far loads of long nets (route.tcl). Setup and hold
# were repaired after the tree on placement parasitics, and repair_timing here would reroute through FastRoute, which
# stops the run (GRT-0232). The straight legs are left out of the far-load repair: their slow far loads are those of
# CUGR's detour, which the detailed router no longer follows.
repair_design_helper
repair_load_slew $::env(FAR_LOAD_SLEW_LIMIT) $::env(FAR_LOAD_SLEW_MARGIN) $::env(FAR_LOAD_BUFFER) far_load_grt \
  [dict keys $straight_legs]
# The band stations stay where they are: legalization here moved unlocked stations by 0.65 um on the clean build of
# release 1.2 (runs/signoff_make_2.rst), and the incremental FastRoute, which counts M7 over the slices as blocked,
# then routed their legs again on M2 and M3 (115 um of M3 and 137 um of M2 for a leg that CUGR had on M7).
set held_stations {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match band_station_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_stations $inst
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
foreach inst $held_stations { $inst setPlacementStatus PLACED }
utl::info FLW 1066 "[llength $held_stations] band stations held in place through the legalization after repair"
estimate_parasitics -global_routing
guide_straight_legs $straight_legs

# REPORT
# The estimate still reads the straight legs on CUGR's longer route, which the detailed router no longer follows.
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
