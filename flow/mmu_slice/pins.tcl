source $::env(SLICE_SETUP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
array unset ::pin_tracks_taken

# WEST EDGE
# Enqueue lanes face the enqueue macros in the north, credit lanes the credit macros in the south.
place_ports_on_edge [ports_matching {enq_valid* enq_port* enq_priority* enq_cells*}] west \
  [expr {0.70 * $height}] [expr {$height - 1.0}] {M4 M6}
place_ports_on_edge [ports_matching {egress_paused*}] west [expr {0.36 * $height}] [expr {0.66 * $height}] {M4 M6}
place_ports_on_edge [ports_matching {credit_valid* credit_port* credit_priority* credit_cells* credit_headroom*}] west \
  1.0 [expr {0.32 * $height}] {M4 M6}

# EAST EDGE
place_ports_on_edge [ports_matching {watchdog_storm*}] east [expr {0.68 * $height}] [expr {$height - 1.0}] {M4 M6}
place_ports_on_edge [ports_matching {admit_* slice_ready}] east [expr {0.52 * $height}] [expr {0.64 * $height}] {M4 M6}
place_ports_on_edge [ports_matching {pause_valid* pause_xoff*}] east 1.0 [expr {0.48 * $height}] {M4 M6}

# BAND EDGE
# Clock, reset and scan enable sit in the middle. The south configuration pair covers x from 22 to 40 um, so no
# band pin stands in front of it.
set middle [expr {$width / 2}]
place_ports_on_edge [ports_matching {rst_n clk scan_enable}] south [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5
place_ports_on_edge [ports_matching {pool_free*}] south 42.0 [expr {$middle - 1.0}] M5
place_ports_on_edge [ports_matching {pool_delta*}] south [expr {$middle + 1.0}] [expr {$middle + 20.0}] M5
place_ports_on_edge [ports_matching {access_*}] south [expr {$middle + 21.0}] [expr {$width - 14.0}] M5
place_ports_on_edge [ports_matching {bist_* error_event storm_event test_mode}] south \
  [expr {$width - 13.0}] [expr {$width - 2.0}] M5

# Scan pins go in pairs, spread over the band edge, so that each chain starts and ends beside its own strip.
set scan_ports {}
for {set chain 0} {$chain < $::slice_chains} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_ports_on_edge $scan_ports south 41.0 [expr {$width - 1.0}] M5

check_ports_placed
