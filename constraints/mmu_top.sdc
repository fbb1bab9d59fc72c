# Sign-off sets MODE to func, scan_shift or mbist. The flow leaves it unset: scan_enable and test_mode are then free,
# so that shift paths are timed at the functional clocks and get hold repair with the functional paths.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
if {$mode ni {flow func scan_shift mbist}} {
  error "unknown mode $mode"
}

# CLOCKS
# axi_clk is clk divided by two in the chip clock generator, with rising edges aligned at the pins. The two are
# related, and the transfers between them are timed as ordinary synchronous paths.
if {$mode eq "scan_shift"} {
  set core_period 10000
  set axi_period 10000
} else {
  set core_period 943
  set axi_period 1886
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The skew between the two clock pins is bounded at 10 ps outside the block, and comes on top of the uncertainty
# of every path between the two clocks.
set_clock_uncertainty -setup 40 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 40 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 18 -from [get_clocks axi_clk] -to [get_clocks clk]

# MODE
switch $mode {
  func {
    # Functional operation: scan flops capture on D and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_enable]
    set_case_analysis 0 [get_ports test_mode]
  }
  scan_shift {
    # Shift: every scan flop takes SI and every clock gate is held open.
    set_case_analysis 1 [get_ports scan_enable]
    set_case_analysis 1 [get_ports test_mode]
  }
  mbist {
    # Memory BIST runs at speed in functional configuration, started from the test access register.
    set_case_analysis 0 [get_ports scan_enable]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# HOLD OF THE CLK INPUTS IN THE ROUTE ECO
# Every port delay counts from the register nearest the mean clock arrival of the block's registers. At the top the
# slices are views, so that register is one of the top's own; across the hierarchy the slices' registers are in the
# mean too, and at FF they are clocked earlier than the top's. The route ECO alone sets
# ::route_eco_clk_input_hold_shift (ps): the clk inputs' minimum delay is then that much below 0, so that their hold
# is repaired against the earlier reference. Sign-off, the hand-off views and every other step of the flow leave it
# unset, and the minimum delay of every input is 0. The axi_clk inputs are left as they are: no slice register is on
# axi_clk, so both references are top registers.
if {[info exists ::route_eco_clk_input_hold_shift]} {
  set core_input_min [expr {-$::route_eco_clk_input_hold_shift}]
} else {
  set core_input_min 0
}

# WEST EVENTS
set west_inputs [get_ports {enq_* credit_* egress_paused*}]
set_input_delay {*}$core -max 380 $west_inputs
set_input_delay {*}$core -min $core_input_min $west_inputs

# EAST RESULTS
set east_outputs [get_ports {admit_* pause_* slice_ready*}]
set_output_delay {*}$core -max 425 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

set_output_delay {*}$core -max 470 [get_ports watchdog_storm*]
set_output_delay {*}$core -min 0 [get_ports watchdog_storm*]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi -max 945 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid irq}]
set_output_delay {*}$axi -max 945 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# TEST
# Chains 0 to 97 shift on clk and chain 98 on axi_clk. The scan ports get the west and east budgets.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 98} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_test_inputs [get_ports [concat $core_scan_in {scan_enable test_mode}]]
set_input_delay {*}$core -max 380 $core_test_inputs
set_input_delay {*}$core -min $core_input_min $core_test_inputs
set_input_delay {*}$axi -max 380 [get_ports {scan_in[98]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[98]}]

set_output_delay {*}$core -max 425 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$axi -max 425 [get_ports {scan_out[98]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[98]}]

# RESETS
# rst_n and axi_rst_n may change at any time and each enters a two-flop synchronizer, so only a bound on the wire
# to the first stage is kept (one core period), and the hold check of that stage is meaningless.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$axi 0 [get_ports axi_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
