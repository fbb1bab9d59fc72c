source $::env(SLICE_SETUP)
source $::env(PROJECT_DIR)/flow/common/macro_clocks.tcl

# MACRO CLOCK PINS OFF THE CLOCK NET
# They rejoin a leaf of the flops' tree in clock.tcl, once the tree is built.
disconnect_macro_clocks $::slice_macro {rclk wclk} clk
