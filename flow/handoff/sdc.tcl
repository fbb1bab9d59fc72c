# LIBRARIES
# The slow corner only. Each port delay takes as its reference the register nearest the mean clock arrival there.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_SS_nldm_$date.lib*] {
    read_liberty $library
  }
}
if {$::env(SDC_LEVEL) eq "mmu_top"} {
  read_liberty $::env(SLICE_VIEWS)/mmu_slice_ss.lib
} else {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
}

# DESIGN
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# The project's SDCs pick their mode from MODE and measure the clock tree for the port delays, so they are read as
# sign-off reads them and written out resolved.
set ::env(MODE) $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
write_sdc -no_timestamp $::env(SDC_FILE)
