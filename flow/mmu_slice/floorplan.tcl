source $::env(SLICE_SETUP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set master [[ord::get_db] findMaster $::slice_macro]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# CONFIGURATION COPIES
# Two back-to-back pairs in the west half, one on the north core edge for the enqueue lanes and one on the south
# edge for the credit lanes. The west macro of a pair faces the lane logic west of it, the east one the logic east
# of it, and the read pins of all four face the middle band through which the lanes run.
set pair_west [expr {$core_west + 24.0}]
set pair_east [expr {$pair_west + $macro_width}]

# The macro placer moves a macro onto the M4 track grid, up to one track pitch. Ask one pitch lower on the north
# edge so that it stays inside the core.
set north_row [expr {$core_north - $macro_height - 0.048}]

place_macro_by_path $::slice_macro {u_config.lookup*0*.copy.memory} $pair_west $north_row R0
place_macro_by_path $::slice_macro {u_config.lookup*1*.copy.memory} $pair_east $north_row MY
place_macro_by_path $::slice_macro {u_config.lookup*2*.copy.memory} $pair_west $core_south MX
place_macro_by_path $::slice_macro {u_config.lookup*3*.copy.memory} $pair_east $core_south R180

# WATCHDOG STORE
# On the north edge of the east half, facing east toward the walker and the storm flags.
set watchdog_west [expr {$core_east - 20.0 - $macro_width}]
place_macro_by_path $::slice_macro {u_watchdog.store.memory} $watchdog_west $north_row MY

check_macros_placed $::slice_macro
