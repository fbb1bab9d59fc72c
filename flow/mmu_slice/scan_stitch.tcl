source $::env(SLICE_SETUP)
source $::env(PROJECT_DIR)/flow/mmu_slice/spares.tcl

# SCAN CHAINS
set lengths [scan_stitch scan_in scan_out $::slice_chains $::slice_chain_limit BUFx2_ASAP7_75t_L \
  $::env(RESULTS_DIR)/scan_chains.txt]
utl::info FLW 942 "scan chains of [join $lengths {, }] flops"

# SUPPLIES
# Port buffers, placement buffers and the chain buffers come after the grid, so their supply pins are connected
# here by the grid's own rules.
global_connect
