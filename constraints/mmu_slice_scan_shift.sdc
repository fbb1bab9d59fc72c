# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_enable]

source constraints/mmu_slice_interface.sdc
