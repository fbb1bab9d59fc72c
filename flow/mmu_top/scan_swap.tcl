source $::env(PROJECT_DIR)/flow/common/scan.tcl

# SCAN FLOPS
set swapped [scan_swap scan_enable]
utl::info FLW 960 "$swapped flops swapped for scan flops"
