# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional operation: scan flops capture on D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_enable]

source constraints/mmu_slice_interface.sdc
