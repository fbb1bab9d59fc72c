# LIBRARIES
# One corner a session, with the slice's own view of that corner.
set corner $::env(CLOCK_CORNER)
set corner_name [string toupper $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_${corner_name}_nldm_$date.lib*] {
    read_liberty $library
  }
}
set slice_lib $::env(SLICE_VIEWS)/mmu_slice_$corner.lib
read_liberty $slice_lib

# DESIGN
read_db $::env(TOP_ODB)
set ::env(MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/setup.tcl
# Parasitics from a SPEF, else estimated from the global routes or the placement (TOP_ESTIMATE).
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  set parasitics extracted
} else {
  set parasitics [expr {[info exists ::env(TOP_ESTIMATE)] ? $::env(TOP_ESTIMATE) : "placement"}]
  estimate_parasitics -$parasitics
}
set_propagated_clock [all_clocks]

# SLICE INSERTION DELAY
foreach side {min max} {
  set insertion($side) [slice_insertion $slice_lib $side]
}

# ARRIVALS
# Rising-edge arrivals in ps, early and late. A flop's figure is the midpoint of the two, as for the port budgets.
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend values [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
  }
  return $values
}

proc spread {values} {
  set middles [lmap value $values { lindex $value 3 }]
  set total 0.0
  foreach middle $middles { set total [expr {$total + $middle}] }
  return [list [tcl::mathfunc::min {*}$middles] [expr {$total / [llength $middles]}] [tcl::mathfunc::max {*}$middles]]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock arrivals at $corner_name in ps ([file tail $::env(TOP_ODB)], $parasitics parasitics)"
puts $report "slice clock_tree_path min [format %.1f $insertion(min)] max [format %.1f $insertion(max)]"
puts $report ""

# TOP FLOPS
set means {}
foreach clock {clk axi_clk} {
  set flops {}
  foreach flop [all_registers -clock $clock -edge_triggered] {
    if {[get_property $flop ref_name] ne "mmu_slice"} { lappend flops $flop }
  }
  set values [arrivals [get_pins -of_objects $flops -filter "is_clock"]]
  lassign [spread $values] low mean high
  dict set means $clock $mean
  puts $report [format "%-8s top flops %4d   min %6.1f  mean %6.1f  max %6.1f" $clock [llength $values] $low $mean $high]
}
set reference [dict get $means clk]
puts $report ""

# SLICE FLOPS
# A slice's flops are clocked at its pin's arrival plus the view's insertion delay.
puts $report "slice        pin early  pin late  flops early  flops late  flops mid  against top clk"
set offsets {}
foreach inst [lsort [lmap inst [get_cells * -filter "ref_name == mmu_slice"] { get_full_name $inst }]] {
  set pin [get_pins $inst/clk]
  set early [expr {[get_property $pin arrival_min_rise] + $insertion(min)}]
  set late [expr {[get_property $pin arrival_max_rise] + $insertion(max)}]
  set middle [expr {($early + $late) / 2.0}]
  lappend offsets [expr {$middle - $reference}]
  puts $report [format "%-10s %10.1f %9.1f %12.1f %11.1f %10.1f %+16.1f" $inst [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] $early $late $middle [lindex $offsets end]]
}
puts $report ""

# SUMMARY
set summary [format "%s: slice flops %+.1f to %+.1f ps, axi_clk flops %+.1f ps against the top's clk flops" $corner_name \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [expr {[dict get $means axi_clk] - $reference}]]
puts $report $summary
close $report
sta::redirect_file_append_begin $::env(CLOCK_REPORT)
report_clock_latency -include_internal_latency -digits 1
sta::redirect_file_end
utl::info FLW 992 $summary
