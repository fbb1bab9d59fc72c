# SETUP VT SWAP ON THE ROUTED SLICE
# Cells on paths within 3 ps of missing setup on extracted wires move to their SLVT flavor, in place on the final
# database. A flavor has the same footprint and pins, so no wire changes and the SPEF stays valid.
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_SS_nldm_*.lib*] { read_liberty $library }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(VT_ODB)
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VT_SPEF)

set margin 0.003
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} break
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem flavor]} continue
      if {[get_property $pin direction] ne "output"} continue
      set target [get_lib_cells -quiet */${stem}SL]
      if {![llength $target]} continue
      replace_cell $inst [lindex $target 0]
      incr swapped
      incr changed
    }
  }
  if {!$changed} break
}
report_worst_slack -max
utl::info FLW 960 "$swapped cells swapped to SLVT"
write_db $::env(VT_ODB)

# NETLIST AND DEF
# As the flow's final report writes them: no routing obstructions in the DEF, no physical-only cells in the netlist.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(VT_DEF)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VT_VERILOG)
