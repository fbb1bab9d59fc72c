set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_SESSION_OUT)
set root $::env(FLAT_ROOT)
set slice_cell mmu_slice
set slice_count 8

source $root/flow/check/flat_stitch.tcl
file mkdir $out
set summary [open $out/summary.txt w]

# Lines for the summary, which the run reads back word by word.
proc result {args} {
  puts $::summary [join $args]
  flush $::summary
}

# Each step's start in the log, in seconds from the session's start.
set started [clock seconds]
proc step {name} {
  puts "STEP $name at [expr {[clock seconds] - $::started}] s"
}

proc stop {reason} {
  result input FAIL $reason
  close $::summary
  exit 1
}

# LIBRARIES
# The kit's three flavours at this corner, and the macro's typical view, which the SDC derates.
step libraries
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavour {L R SL} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib*]
    if {[llength $files] != 1} { stop "no single $group ${flavour}VT library at $corner in $library_dir" }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library_dir/fakeregfile_32x46.lib

# NETLISTS
step netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design mmu_top
set slices [lmap instance [get_cells -filter "ref_name == $slice_cell"] { get_full_name $instance }]
result slices [llength $slices]
if {[llength $slices] != $slice_count} { stop "$slice_count slice instances expected, [llength $slices] found" }

# PARASITICS
# ASAP7 has one set of RC rules, so one extraction serves both corners, as in sign-off.
step parasitics
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach slice $slices {
  if {$slice in $::env(FLAT_SKIP_SLICE_SPEF)} {
    puts "slice SPEF left out at $slice"
    continue
  }
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
set crossing_spef $out/crossings.spef
set crossings [stitch::write_crossings $crossing_spef $top_spef $::env(FLAT_SLICE_SPEF) $slice_cell]
read_spef $crossing_spef
result crossing_nets $crossings

# ANNOTATION
# Drivers without a load (the tree's dummy loads, unused inputs) don't count. Without a top SPEF, nets that stay
# inside the top are counted apart.
step annotation
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt r]
set report [read $channel]
close $channel
set section ""
set listed {unannotated {} partial {}}
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict lappend listed $section $name
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line of report_parasitic_annotation: $line"
  }
}

proc driver_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} { return [list pin $pin] }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} { return [list port $port] }
  stop "report_parasitic_annotation names $name, which is no pin or port"
}

proc load_count {kind object} {
  if {$kind eq "port"} {
    set net [get_nets -quiet [get_full_name $object]]
  } else {
    set net [get_nets -quiet -of_objects $object]
  }
  if {$net in {"" NULL}} { return 0 }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

set counted {}
set top_only 0
foreach section {unannotated partial} {
  foreach name [dict get $listed $section] {
    if {[load_count {*}[driver_object $name]] <= 0} continue
    if {$top_spef eq "" && [lsearch -exact $slices [lindex [split $name /] 0]] < 0} {
      incr top_only
      continue
    }
    lappend counted "$section $name"
  }
}
set unannotated_file [open $out/unannotated.txt w]
puts $unannotated_file [join $counted \n]
close $unannotated_file
result unannotated [llength $counted] limit $::env(FLAT_UNANNOTATED_LIMIT)
if {$top_spef eq ""} { result top_unannotated $top_only }
if {[llength $counted] > $::env(FLAT_UNANNOTATED_LIMIT)} {
  stop "[llength $counted] loaded nets without parasitics, against a limit of $::env(FLAT_UNANNOTATED_LIMIT)"
}

# CONSTRAINTS
# The top's SDC for this mode, read from the project's root as sign-off reads it. Flat timing propagates the top's
# clocks through the slices' own trees, so no slice SDC is read.
step constraints
set ::clock_tree_built 1
set ::env(MODE) $mode
cd $root
source constraints/mmu_top.sdc
source constraints/flat/macros.sdc
foreach file $::env(FLAT_EXTRA_SDC) {
  puts "extra constraints from $file"
  source $file
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach clock [all_clocks] {
  result clock [get_name $clock] [format %.1f [get_property $clock period]]
}

# SLACK
# Setup includes recovery and clock gating setup, and hold includes removal and clock gating hold.
step slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  result $check [format %.1f $worst] [format %.1f $total] $count
}

# PATHS
step paths
set path_count $::env(FLAT_PATH_COUNT)
set fields {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count $path_count {*}$fields > $out/$check.rpt
}

# PATHS ACROSS A SLICE PIN
# This is report_checks taken apart, so that one search through the slices' pins gives both the report and the
# worst slack. A search with -through costs about as much as a full update.
step crossing
set boundary [get_pins [lmap slice $slices { string cat $slice/* }]]
foreach {check side} {setup max hold min} {
  set options [list -path_delay $side -through $boundary -group_path_count $path_count -sort_by_slack {*}$fields]
  sta::parse_report_path_options report_checks options full 0
  set ends [sta::find_timing_paths_cmd report_checks options]
  if {![llength $ends]} { stop "no $check path crosses a slice pin" }
  sta::redirect_file_begin $out/${check}_crossing.rpt
  sta::report_path_ends $ends
  sta::redirect_file_end
  result crossing_$check [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

step end
result end
close $summary
