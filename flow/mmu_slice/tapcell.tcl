source $::env(SLICE_SETUP)

# SHORT ROWS
# The tap placer skips rows that are cut short beside a macro. Cover them too, since every cell needs a tap within
# 30 um along both wells.
set added [tap_empty_rows $::env(TAP_CELL_NAME) 25.0]
utl::info FLW 940 "$added taps added in rows that the tap placer left empty"
