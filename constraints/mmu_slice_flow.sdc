# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The flow leaves scan_enable free, so that shift paths are timed at the functional clock and get hold repair
# with the functional paths. Sign-off holds it in each mode.

source constraints/mmu_slice_interface.sdc
