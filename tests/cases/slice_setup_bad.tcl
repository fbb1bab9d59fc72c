source $::env(PROJECT_DIR)/flow/mmu_slice/setup.tcl

# SCAN
set ::slice_chains 13
set ::slice_chain_limit 600
