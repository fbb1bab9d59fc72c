source $::env(SLICE_SETUP)

# SCAN CHAINS
set lengths [scan_stitch scan_in scan_out $::slice_chains $::slice_chain_limit BUFx2_ASAP7_75t_L \
  $::env(RESULTS_DIR)/scan_chains.txt]
utl::info FLW 942 "scan chains of [join $lengths {, }] flops"
