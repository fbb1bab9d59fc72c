# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST EVENTS
set west_inputs [get_ports {enq_* credit_* egress_paused*}]
set_input_delay {*}$outside -max 420 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# EAST RESULTS
set east_outputs [get_ports {admit_* pause_* slice_ready}]
set_output_delay {*}$outside -max 465 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

set_output_delay {*}$outside -max 510 [get_ports watchdog_storm*]
set_output_delay {*}$outside -min 0 [get_ports watchdog_storm*]

# BAND
set band_inputs [get_ports {rst_n pool_free* access_valid access_write access_offset* access_wdata*}]
set_input_delay {*}$outside -max 450 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs

set band_outputs [get_ports {pool_delta* access_done access_response* access_rdata* bist_* error_event storm_event}]
set_output_delay {*}$outside -max 450 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# TEST
set test_inputs [get_ports {scan_enable test_mode scan_in*}]
set_input_delay {*}$outside -max 450 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
