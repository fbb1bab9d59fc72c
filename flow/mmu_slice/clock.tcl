# MACRO CLOCK PINS ON THE FLOPS' TREE
# Taken off the clock net before the tree (cts_macros.tcl); each macro gets a clock buffer of its own on the tree.
reconnect_macro_clocks clk BUFx8_ASAP7_75t_L

# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which exists only once the tree is built. Read
# the constraints again so that at_mean_arrival takes its reference pin, then repair against them.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
