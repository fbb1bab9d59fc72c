# LIBRARIES
# The slow corner alone, with the slice's own view of that corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_SS_nldm_$date.lib*] {
    read_liberty $library
  }
}
read_liberty $::env(SLICE_LIB)

# DESIGN
read_db $::env(TOP_ODB)
set ::env(MODE) func
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/setup.tcl
estimate_parasitics -placement

# REPORT
set report $::env(TOP_REPORT)
file mkdir [file dirname $report]
sta::redirect_file_begin $report
report_units
check_setup -verbose
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_checks -path_delay max -from [all_inputs] -digits 1
report_checks -path_delay max -to [all_outputs] -digits 1
report_checks -path_delay max -from [get_ports rst_n] -digits 1
sta::redirect_file_end
puts "Placed timing at SS written to $report"
report_tns
report_wns
report_worst_slack -min
