# Timing of a patch before it is routed: the spares connected as edits.tcl says on the routed base database, every
# net estimated from placement, func held (scan_enable and test_mode at 0), and the worst setup paths at the slow
# corner with the counts of slew and load misses. It judges ways of taking spares against each other in minutes; the
# estimate is not sign-off's, and the patch is judged by the change's sign-off run.
source [file dirname [info script]]/session.tcl
source $::env(ECO_EDITS)
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_enable test_mode}]
set scene [sta::find_scene slow]
utl::info FLW 1097 [format "ECO estimate of %s: setup %.1f ps at SS, %d slew and %d load misses" \
  [file tail [file dirname $::env(ECO_EDITS)]] [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -corner slow
