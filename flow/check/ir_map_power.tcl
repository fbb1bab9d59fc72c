set level $::env(IR_MAP_LEVEL)
set out $::env(IR_MAP_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set summary [open $out/power.txt w]

proc fail {message} {
  puts $::summary "ERROR $message"
  close $::summary
  utl::error FLW 991 $message
}

proc require {path what} {
  if {![file isfile $path]} { fail "$what $path is missing" }
}

# The timer takes no activity from the SAIF behind a macro's clocked outputs, so that their loads would read as
# unknown. Only power is computed here, so the macros are read with those arcs made combinational.
proc read_macro_liberty {path} {
  require $path "Liberty"
  set stream [open $path]
  set text [read $stream]
  close $stream
  set copy $::out/[file tail $path]
  set stream [open $copy w]
  puts -nonewline $stream [regsub -all {timing_type\s*:\s*"?rising_edge"?\s*;} $text {timing_type : combinational ;}]
  close $stream
  read_liberty $copy
}

# LIBRARIES AND DESIGN
# Power is taken at the typical corner, whose supply the drop is judged against. No SDC is read, because its
# clocks would run through the macros' arcs into the data. Every pin's activity, the clocks' too, comes from the
# workload, and the ports see no driver or load.
source $platform/liberty_suppressions.tcl
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_TT_nldm_$date.lib*] {
    read_liberty $library
  }
}
if {$level eq "slice"} {
  read_macro_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
} else {
  read_macro_liberty $::env(IR_MAP_SLICE_LIB)
}
require $::env(IR_MAP_ODB) "database"
read_db $::env(IR_MAP_ODB)
source $platform/setRC.tcl
set scene [sta::cmd_scene]

# PARASITICS
if {$::env(IR_MAP_SPEF) eq "placement"} {
  estimate_parasitics -placement
  puts $summary "PARASITICS estimated from placement"
} else {
  require $::env(IR_MAP_SPEF) "SPEF"
  read_spef $::env(IR_MAP_SPEF)
  puts $summary "PARASITICS [file tail $::env(IR_MAP_SPEF)]"
}

# ACTIVITY
# Every copy of the slice runs its own share of the workload. Each is read in turn, and the slice is analysed
# with the activity of the copy that draws the most. Register file macros count at the specification's figure.
require $::env(IR_MAP_SAIF) "workload SAIF"
set macro_mw $::env(IR_MAP_MACRO_MW)
set leaves {}
set pins {}
set regfiles {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] getName] eq "fakeregfile_32x46"} { lappend regfiles [$db_inst getName] }
  if {[[$db_inst getMaster] isBlock] || [$inst liberty_cell] eq "NULL"} continue
  lappend leaves $inst
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { lappend pins $pin }
  }
}

proc cell_power {} {
  set watts 0.0
  foreach inst $::leaves {
    set watts [expr {$watts + [lindex [sta::instance_power $inst $::scene] 3]}]
  }
  return $watts
}

set best_scope ""
set best_mw 0
foreach scope $::env(IR_MAP_SCOPES) {
  read_saif -scope $scope $::env(IR_MAP_SAIF)
  set annotated 0
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 2] eq "saif"} { incr annotated }
  }
  if {$annotated < 0.95 * [llength $pins]} {
    fail "$scope annotates $annotated of [llength $pins] pins, fewer than 95%"
  }
  set cells_mw [expr {1e3 * [cell_power]}]
  set total_mw [expr {$cells_mw + [llength $regfiles] * $macro_mw}]
  puts $summary [format "ACTIVITY %s %d of %d pins, cells %.3f mW, total %.3f mW" $scope $annotated \
    [llength $pins] $cells_mw $total_mw]
  if {$level eq "slice"} {
    puts $summary [format "COPY %s %.4f" [lindex [split $scope /] end] $total_mw]
  }
  if {$total_mw > $best_mw} {
    set best_mw $total_mw
    set best_scope $scope
  }
}
if {[lindex $::env(IR_MAP_SCOPES) end] ne $best_scope} {
  read_saif -scope $best_scope $::env(IR_MAP_SAIF)
}

# INSTANCE POWER
# Unscaled watts of every instance that draws any, for the solver's session.
set table [open $out/power.tsv w]
set dynamic_w 0.0
set leakage_w 0.0
foreach inst $leaves {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {$total <= 0} continue
  puts $table "[[sta::sta_to_db_inst $inst] getName]\t$total"
  set dynamic_w [expr {$dynamic_w + $internal + $switching}]
  set leakage_w [expr {$leakage_w + $leakage}]
}
foreach name $regfiles {
  puts $table "$name\t[expr {$macro_mw / 1e3}]"
}
close $table
puts $summary [format "POWER %s: cells %.3f mW (dynamic %.3f, leakage %.4f), %d register files %.3f mW" \
  [lindex [split $best_scope /] end] [expr {1e3 * ($dynamic_w + $leakage_w)}] [expr {1e3 * $dynamic_w}] \
  [expr {1e3 * $leakage_w}] [llength $regfiles] [expr {[llength $regfiles] * $macro_mw}]]
puts $summary "DONE"
close $summary
