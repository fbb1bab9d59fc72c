source $::env(SLICE_SETUP)

# SCAN FLOPS
set swapped [scan_swap scan_enable]
utl::info FLW 941 "$swapped flops swapped for scan flops"
