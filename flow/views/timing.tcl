# LIBRARIES
# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set corner [string toupper $::env(VIEW_CORNER)]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_${corner}_nldm_$date.lib*] {
    read_liberty $library
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# DESIGN
read_db $::env(SLICE_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS AND CLOCK
# A routed slice brings its SPEF and its tree. A placed one is estimated from placement with an ideal clock, so its
# view lacks the tree's latency and serves only until the routed slice exists.
if {[file exists $::env(SLICE_SPEF)]} {
  read_spef $::env(SLICE_SPEF)
  set_propagated_clock [all_clocks]
} else {
  utl::warn FLW 980 "no SPEF at $::env(SLICE_SPEF): parasitics from placement and an ideal clock"
  estimate_parasitics -placement
}

# VIEW
# write_timing_model counts the source latency into the arcs, and the top brings its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mmu_slice_$::env(VIEW_CORNER) -cell_name mmu_slice $::env(VIEW_FILE)

# FLOP INSERTION DELAY
# The view's clock_tree_path arcs give only the earliest and latest sinks, and the slice's flops gather near the
# early end. The top aligns its own flops with the mean of the slice's flops, the reference of the port budgets on
# both sides of the slice boundary, so the mean goes into a file beside the view.
set sum 0.0
set count 0
foreach flop [all_registers -clock clk -edge_triggered] {
  if {[get_property $flop ref_name] eq "fakeregfile_32x46"} continue
  foreach pin [get_pins -of_objects $flop -filter is_clock] {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
}
if {!$count} { utl::error FLW 981 "no clk flops in $::env(SLICE_ODB)" }
set channel [open [file rootname $::env(VIEW_FILE)].clock w]
puts $channel [format "flop_insertion_mean_ps %.1f flops %d" [expr {$sum / $count}] $count]
close $channel

# CHECK ARCS WITH THE SLICE'S OCV DERATES
# write_timing_model leaves derates out (a view written under them is the same file). The top derates the view's
# delay arcs as a cell's, so the clock-to-output arcs get the top's 5%; but a setup or hold arc holds the slice's
# own data and clock paths from the pin, which no derate at the top reaches. Flat timing read 33 ps less setup
# slack than the view on a west input into slice 7 (flat_timing_3).
source [file dirname [info script]]/check_margins.tcl
widen_check_arcs $::env(VIEW_FILE) $::env(VIEW_OCV)
