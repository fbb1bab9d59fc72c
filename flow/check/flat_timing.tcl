set root [file normalize [file join [file dirname [info script]] .. ..]]
set failures {}

proc fail {text} {
  puts "FAIL $text"
  lappend ::failures $text
}

proc finish {} {
  if {[llength $::failures]} {
    puts "FLAT TIMING FAIL"
    exit 1
  }
  if {!$::with_top_spef} {
    puts "FLAT TIMING PASS, NOT SIGN-OFF: the top's wires are not annotated"
  } else {
    puts "FLAT TIMING PASS"
  }
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "FAIL setting $name is not given"
    puts "FLAT TIMING FAIL"
    exit 1
  }
  return $::env($name)
}

# SETTINGS
set out [file normalize [setting FLAT_OUT]]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set slice_spef [setting FLAT_SLICE_SPEF]
set threads [setting FLAT_THREADS]
set jobs [setting FLAT_JOBS]
if {![string is integer -strict $jobs] || $jobs < 1} {
  puts "FAIL FLAT_JOBS $jobs is not a count of sessions"
  puts "FLAT TIMING FAIL"
  exit 1
}
set session_limit [setting FLAT_SESSION_SECONDS]
set with_top_spef [expr {![setting FLAT_WITHOUT_TOP_SPEF]}]
set corners [setting FLAT_CORNERS]
set wanted_modes [setting FLAT_MODES]
set every_corner {SS FF}
foreach name {FLAT_UNANNOTATED_LIMIT FLAT_PATH_COUNT FLAT_EXTRA_SDC FLAT_SKIP_SLICE_SPEF FLOW_HOME} { setting $name }

set build [file dirname [file normalize $root/build/flat_timing]]
if {[string first $build/ $out] != 0} {
  puts "FAIL $out is not under build/"
  puts "FLAT TIMING FAIL"
  exit 1
}
file delete -force $out
file mkdir $out

# MODES
# Every mode of the top's sign-off configuration, each from the top's SDC with MODE set to its name.
set channel [open $root/signoff/mmu_top.toml r]
set configuration [read $channel]
close $channel
set modes {}
foreach {block name sdc variables} [regexp -all -inline \
    {\[\[mode\]\]\s*\nname = "(\w+)"\s*\nsdc = \[([^\]]*)\]\s*\nvars = \{([^\}]*)\}} $configuration] {
  if {[string trim $sdc] ne {"constraints/mmu_top.sdc"}} { fail "mode $name reads $sdc, not the top's SDC" }
  if {![regexp "MODE = \"$name\"" $variables]} { fail "mode $name does not set MODE to its name" }
  lappend modes $name
}
set mode_blocks [regexp -all {\[\[mode\]\]} $configuration]
if {[llength $modes] != $mode_blocks} {
  fail "[expr {$mode_blocks - [llength $modes]}] of $mode_blocks modes in signoff/mmu_top.toml not understood"
}
if {$wanted_modes eq ""} { set wanted_modes $modes }
foreach mode $wanted_modes {
  if {$mode ni $modes} { fail "mode $mode is not in signoff/mmu_top.toml" }
}

# INPUTS
foreach {what path} [list "top netlist" $top_netlist "slice netlist" $slice_netlist "slice SPEF" $slice_spef] {
  if {![file isfile $path]} { fail "$what $path does not exist" }
}
if {$with_top_spef} {
  if {![file isfile $top_spef]} { fail "top SPEF $top_spef does not exist" }
  set session_top_spef $top_spef
} else {
  puts "NOTE the top's SPEF is not read, so the top's wires are not annotated and the result is not sign-off"
  set session_top_spef ""
}
if {[llength $failures]} { finish }

# SESSIONS
# One sta session for each mode and corner, because with several corners loaded OpenSTA mixes clock latencies.
# All sessions share their inputs, so one that fails on them ends the run.
set keys {slices 1 crossing_nets 1 unannotated 3 top_unannotated 1 clock 2 setup 3 hold 3 crossing_setup 1
  crossing_hold 1 end 0}
set table {}
set input_failed 0

# Up to FLAT_JOBS sessions run side by side, and they are read in the order of the list below: before a session is
# read, it and the next FLAT_JOBS - 1 are started. A session's time runs from its start to its log's last write.
set order {}
foreach corner $corners {
  foreach mode $wanted_modes {
    lappend order [list $corner $mode]
  }
}
set running [dict create]
proc start_session {corner mode} {
  global out root session_top_spef session_limit threads running
  set name ${mode}_$corner
  set session_out $out/$name
  file mkdir $session_out
  set log $session_out/session.log
  # Opened for writing, since its output goes to the log; closing it waits for the session to end.
  set pipe [open |[list env FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SESSION_OUT=$session_out FLAT_ROOT=$root \
    FLAT_TOP_SPEF=$session_top_spef timeout $session_limit \
    sta -threads $threads -no_splash -no_init -exit $root/flow/check/flat_session.tcl >& $log] w]
  dict set running $name [list $pipe [clock seconds]]
}
proc end_session {name} {
  global running
  lassign [dict get $running $name] pipe started
  set status [catch {close $pipe}]
  dict unset running $name
  return [list $status $started]
}

for {set index 0} {$index < [llength $order]} {incr index} {
  lassign [lindex $order $index] corner mode
  set name ${mode}_$corner
  if {$input_failed} {
    if {[dict exists $running $name]} { end_session $name }
    fail "$name not timed"
    continue
  }
  foreach next [lrange $order $index [expr {$index + $jobs - 1}]] {
    lassign $next next_corner next_mode
    if {![dict exists $running ${next_mode}_$next_corner]} { start_session $next_corner $next_mode }
  }
  lassign [end_session $name] status started
  set session_out $out/$name
  set log $session_out/session.log
  set seconds [expr {[file mtime $log] - $started}]

  # Every line of the summary must be understood, and the log must hold no error.
  set result [dict create]
  set summary $session_out/summary.txt
  if {[file exists $summary]} {
    set channel [open $summary r]
    foreach line [split [string trimright [read $channel]] \n] {
      set words [split $line]
      set key [lindex $words 0]
      if {$key eq "input" && [lindex $words 1] eq "FAIL"} {
        fail "$name [join [lrange $words 2 end]]"
        set input_failed 1
      } elseif {[dict exists $keys $key] && [llength $words] == [dict get $keys $key] + 1} {
        dict lappend result $key [lrange $words 1 end]
      } else {
        fail "$name unparsed summary line: $line"
      }
    }
    close $channel
  }
  # Only the kit's own Liberty warnings and black boxes for cells without logic may stand in the log.
  set channel [open $log r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Error} $line]} {
      fail "$name: $line"
    } elseif {[regexp {^Warning} $line] && ![regexp {^Warning 1212: \S+/lib/NLDM/asap7sc7p5t_\S+ line \d+, timing group from output port\.$} $line]
              && ![regexp {^Warning 198: .* module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found\. Creating black box for \S+\.$} $line]} {
      fail "$name unexpected warning: $line"
    }
  }
  close $channel
  if {[file exists $session_out/unannotated.txt]} {
    set channel [open $session_out/unannotated.txt r]
    foreach entry [lrange [split [string trim [read $channel]] \n] 0 4] {
      if {$entry ne ""} { puts "$name without parasitics: $entry" }
    }
    close $channel
  }
  if {![dict exists $result end]} {
    if {!$input_failed} { fail "$name session did not finish (exit status $status after $seconds s, see $log)" }
    set input_failed 1
    continue
  }

  # Figures
  set unannotated [lindex [dict get $result unannotated] 0 0]
  foreach clock [dict get $result clock] {
    puts "$name clock [lindex $clock 0] period [lindex $clock 1] ps"
  }
  foreach check {setup hold} {
    lassign [lindex [dict get $result $check] 0] worst total count
    puts "$name $check: WNS $worst ps, TNS $total ps, $count violating endpoints"
    if {$worst < 0} { fail "$name $check slack $worst ps" }
  }
  set row [list $mode $corner {*}[lindex [dict get $result setup] 0] {*}[lindex [dict get $result hold] 0] \
    [dict get $result crossing_setup] [dict get $result crossing_hold] [dict get $result crossing_nets] $unannotated]
  if {[dict exists $result top_unannotated]} {
    puts "$name [dict get $result top_unannotated] nets inside the top have no parasitics"
  }
  puts "$name session took $seconds s"
  lappend table $row
}
foreach corner $every_corner {
  if {$corner ni $corners} { fail "corner $corner not timed" }
}
foreach mode $modes {
  if {$mode ni $wanted_modes} { fail "mode $mode not timed" }
}

# TABLE
set heading {mode corner {setup WNS} {setup TNS} {} {hold WNS} {hold TNS} {} {crossing setup} {crossing hold}
  {crossing nets} {unannotated}}
set format "%-10s %-6s %10s %12s %6s %10s %12s %6s %14s %13s %13s %11s"
set report [open $out/flat_timing.txt w]
foreach line [list [format $format {*}$heading] {*}[lmap row $table { format $format {*}$row }]] {
  puts $line
  puts $report $line
}
close $report
puts "Times in ps; the counts after TNS are violating endpoints. Paths are in $out/MODE_CORNER/."
finish
