# LIBRARIES
# One corner a session, with the slice's own view of that corner.
set corner [string toupper $::env(VIEW_CORNER)]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_${corner}_nldm_$date.lib*] {
    read_liberty $library
  }
}
read_liberty $::env(SLICE_LIB)

# DESIGN
read_db $::env(TOP_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(TOP_SPEF)
set_propagated_clock [all_clocks]

# VIEW
# write_timing_model counts the source latency into the arcs, and the chip brings its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mmu_top_$::env(VIEW_CORNER) -cell_name mmu_top $::env(VIEW_FILE)

# CHECK ARCS WITH THE TOP'S OCV DERATES
# As in the slice's views: the chip derates the view's delay arcs, but no derate of the chip's reaches the paths
# inside a check arc, so each input's setup and hold arcs grow by what the top's derates take from its slack.
source $::env(VIEW_MARGINS)
widen_check_arcs $::env(VIEW_FILE) $::env(VIEW_OCV)
