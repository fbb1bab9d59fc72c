# Setup slack and arrival at every input pin of the routed base's logic cells at the slow corner, on the base's
# own parasitics, with func held: the patch (patch.py --slack) chooses where to connect a change by it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set_case_analysis 0 [get_ports {scan_enable test_mode}]
set channel [open $::env(ECO_SLACK) w]
puts $channel "# instance pin slack_ps arrival_ps (setup at SS; written by flow/eco/slack.tcl)"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    set arrival [get_property $pin arrival_max_rise]
    puts $channel "[$inst getName] [[$iterm getMTerm] getName] $slack $arrival"
    incr count
  }
}
close $channel
utl::info FLW 1098 "ECO slack: $count pins"
