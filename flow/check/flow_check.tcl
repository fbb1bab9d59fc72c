# SESSION
read_db $::env(CHECK_ODB)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# One line for each failing object, at most 20 of a kind.
proc fault {kind text} {
  incr ::failures
  incr ::faults($kind)
  if {$::faults($kind) <= 20} { puts "FLOW FAIL $kind: $text" }
}

# STA reports an object query that matches nothing as a warning and goes on, so these lines are made failures.
proc unmatched_queries {text} {
  set found {}
  foreach line [split $text \n] {
    if {![regexp {\[WARNING STA-[0-9]+\]} $line]} continue
    if {[regexp {not found\.$|no valid objects} $line]} { lappend found [string trim $line] }
  }
  return $found
}

# CONSTRAINTS
# The flow SDC is read again in a fresh session on the placed netlist, after the scan ports are connected.
set sdc_files $::env(SDC_FILE)
if {[info exists ::env(CHECK_SDC)]} { set sdc_files $::env(CHECK_SDC) }
foreach sdc $sdc_files {
  set messages ""
  if {[catch {tee -variable messages -quiet [list read_sdc $sdc]} error]} {
    fault sdc "$sdc cannot be read: $error [lindex [split [string trim $messages] \n] end]"
  }
  foreach line [unmatched_queries $messages] { fault sdc "$sdc matches nothing: $line" }
}

# FLOW LOGS
# The stage logs of this run, in which the synthesis stage reads the source SDC first.
set log_dir $::env(CHECK_LOGS)
set logs [lsort [glob -nocomplain -directory $log_dir {[0-9]_*.log}]]
if {![file exists $log_dir/1_synth.log]} {
  fault log "1_synth.log is missing from $log_dir"
}
foreach log $logs {
  set stream [open $log]
  set text [read $stream]
  close $stream
  foreach line [unmatched_queries $text] { fault log "[file tail $log] matches nothing: $line" }
}

# UNCONSTRAINED ENDPOINTS
set messages ""
tee -variable messages -quiet { check_setup -verbose }
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} { fault check_setup [string trim $line] }
}

# check_setup does not list an output port without a delay, so every endpoint without slack is traced here. Clock
# pins (the macros' min_period checks) and pins that only a constant reaches have no path to judge. The is_clock
# property is asked of instance pins only, because it crashes on a port.
set endpoints [sta::endpoints]
set unconstrained 0
foreach pin $endpoints {
  if {[get_property $pin slack_max] ne "INF"} continue
  set port [get_ports -quiet [get_full_name $pin]]
  if {![llength $port] && [get_property $pin is_clock]} continue
  if {[llength [find_timing_paths -unconstrained -to $pin -endpoint_path_count 1]]} {
    fault unconstrained "[get_full_name $pin] has a path and no timing check"
    incr unconstrained
  }
}

# MACROS
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fault macro "$name is not placed"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fault macro "$name is [$inst getPlacementStatus], not FIRM or FIXED"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault macro "$name is in orientation [$inst getOrient], not R0, MX, MY or R180"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    fault macro "$name reaches outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault macro "$name at ($x, $y) is off the manufacturing grid"
  }

  # The macro placer aligns a macro by its pins, so every signal pin must sit on a track of its layer.
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set positions [$tracks getGridY]
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set positions [$tracks getGridX]
    }
    if {[lsearch -exact -integer $positions $centre] < 0} { lappend off_track [$mterm getName] }
  }
  if {[llength $off_track]} {
    fault macro "$name has [llength $off_track] pins off the routing tracks, first [lindex $off_track 0]"
  }

  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault macro "$name overlaps [string map {\\ {}} [$other getName]]"
    }
  }
}

# SUPPLIES
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fault supply "net $net_name does not exist"
    continue
  }
  if {![$net isSpecial] || [$net getSigType] ne $type} {
    fault supply "net $net_name is not a special $type net"
  }
  if {![llength [$net getSWires]]} { fault supply "net $net_name has no grid" }
  if {![llength [$net getBTerms]]} { fault supply "net $net_name has no supply pin" }
}

set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getName] ne $expected || ![$net isSpecial]} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not on $expected"
    }
  }
}

# Standard cells are not legalized yet at global placement, so the shape check covers the fixed instances (macros
# and taps) and the grid itself. The netlist check above covers the standard cells.
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} continue
  if {[catch {check_power_grid -net $net_name -floorplanning} error]} {
    fault supply "check_power_grid on $net_name: $error"
  }
}

# VERDICT
foreach kind [lsort [array names faults]] {
  if {$faults($kind) > 20} { puts "FLOW FAIL $kind: [expr {$faults($kind) - 20}] more" }
}
puts [format "flow check: %d SDC files, %d stage logs, %d endpoints (%d unconstrained), %d macros, %d supply pins" \
  [llength $sdc_files] [llength $logs] [llength $endpoints] $unconstrained [llength $macros] $supply_pins]
if {$failures} {
  puts "FLOW CHECK FAIL"
  exit 1
}
puts "FLOW CHECK PASS"
