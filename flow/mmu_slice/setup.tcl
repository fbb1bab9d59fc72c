source $::env(PROJECT_DIR)/flow/common/macros.tcl
source $::env(PROJECT_DIR)/flow/common/pins.tcl
source $::env(PROJECT_DIR)/flow/common/taps.tcl
source $::env(PROJECT_DIR)/flow/common/scan.tcl

# MACROS
set ::slice_macro fakeregfile_32x46

# SCAN
set ::slice_chains 12
set ::slice_chain_limit 500

# POWER
# Strap pairs (VDD then VSS) as width, spacing, pitch and offset from the core's lower-left corner, in um.
set ::slice_m5_straps {0.12 0.072 5.4 0.3}
set ::slice_m6_straps {0.288 0.096 5.4 2.7}
