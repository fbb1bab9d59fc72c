# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Memory BIST runs at speed with scan off. The controller takes the macro ports through a register, so the
# BIST paths into the macros are timed here with the functional ones.
set_case_analysis 0 [get_ports scan_enable]

source constraints/mmu_slice_interface.sdc
