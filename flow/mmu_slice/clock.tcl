# MACRO CLOCK PINS ON THE FLOPS' TREE
# Taken off the clock net before the tree (cts_macros.tcl); each joins the ungated leaf net of its nearest flop.
reconnect_macro_clocks clk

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
