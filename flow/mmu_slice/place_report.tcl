# SUPPLIES
# Timing repair after global placement adds cells, whose supply pins join the grid here.
global_connect

# PLACEMENT SUMMARY
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]

set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDF|DFF)} $name]} { incr flops }
    if {[string match *_SL $name]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $area_unit}]
puts $report [format "cells %d  flops %d  SLVT %.1f%%" $cells $flops [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area %.0f um2  taps %.0f um2  macros %.0f um2  core %.0f um2  utilization %.1f%%" \
  $cell_area $tap_area $macro_area $core_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

puts $report [format "setup WNS %.1f ps  TNS %.0f ps  hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst setup paths, one per endpoint, with the number of cells between the registers.
puts $report "\nslack_ps depth startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set instances {}
  foreach point [[$path_end path] pins] {
    set inst [$point instance]
    if {$inst ne "NULL" && $inst ni $instances} { lappend instances $inst }
  }
  puts $report [format "%8.1f %5d %s %s" [sta::time_sta_ui [$path_end slack]] [expr {max([llength $instances] - 2, 0)}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report
