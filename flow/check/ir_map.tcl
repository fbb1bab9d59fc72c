set level $::env(IR_MAP_LEVEL)
set out $::env(IR_MAP_OUT)
set scale $::env(IR_MAP_SCALE)
set supply $::env(IR_MAP_SUPPLY)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set summary [open $out/summary.txt w]

proc fail {message} {
  puts $::summary "ERROR $message"
  close $::summary
  utl::error FLW 990 $message
}

proc require {path what} {
  if {![file isfile $path]} { fail "$what $path is missing" }
}

# DESIGN
# No Liberty is read. The solver would otherwise add the timer's own power of every instance to the power set
# below, and the drop would no longer follow the scale.
require $::env(IR_MAP_ODB) "database"
read_db $::env(IR_MAP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# GRID RESISTANCE
# The database keeps the kit's sheet resistance of M1 to M7 and of the cuts, but the platform leaves M8 and M9 at
# zero, which stops the solver (PSM-0021). They take M7's 0.401 ohm per square, as in the sign-off analysis. The
# flow's own 8.4e-3 and 8.9e-3 kOhm per um at the layers' 40 nm width come to 0.336 and 0.356, which read the top's
# straps 11 to 16% too good.
set m7_sheet [[$tech findLayer M7] getResistance]
if {$m7_sheet <= 0} { fail "M7 has no resistance" }
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7_sheet
}
set sheet {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  set ohms [[$tech findLayer $layer] getResistance]
  if {$ohms <= 0} { fail "$layer has no resistance" }
  lappend sheet [format "%s %.4g" $layer $ohms]
}
puts $summary "RESISTANCE [join $sheet {, }] (ohm per square or per cut)"

# INSTANCE POWER
# The workload's power of each instance, from the timer's session, scaled as a whole (switching, internal and
# leakage).
require $::env(IR_MAP_POWER) "instance power"
set stream [open $::env(IR_MAP_POWER)]
set cells_w 0.0
set macro_w 0.0
set count 0
foreach line [split [read $stream] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "[file tail $::env(IR_MAP_POWER)] names $name, which the database lacks" }
  psm::set_inst_power $inst $scene [expr {$scale * $watts}]
  if {[[$inst getMaster] isBlock]} {
    set macro_w [expr {$macro_w + $scale * $watts}]
  } else {
    set cells_w [expr {$cells_w + $scale * $watts}]
  }
  incr count
}
close $stream
if {!$count} { fail "[file tail $::env(IR_MAP_POWER)] names no instance" }
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# SLICE POWER
# Each slice draws its own run's power through its supply pins, as in the sign-off analysis. The solver reports one
# voltage for each slice, so pins cut between the stack columns would spread the current over every stack and
# still report a single node, which reads the top's drop at the slices several times too low.
if {$level eq "top"} {
  require $::env(IR_MAP_SLICE_POWER) "slice power summary"
  set stream [open $::env(IR_MAP_SLICE_POWER)]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "COPY"} { set slice_mw([lindex $line 1]) [lindex $line 2] }
  }
  close $stream
  foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} continue
    if {![info exists slice_mw($name)]} { fail "no power is known for $name ([[$inst getMaster] getName])" }
    psm::set_inst_power $inst $scene [expr {$scale * $slice_mw($name) / 1e3}]
    set macro_w [expr {$macro_w + $scale * $slice_mw($name) / 1e3}]
  }
}
puts $summary [format "POWER scale %.3f: cells %.3f mW, macros %.3f mW, total %.3f mW, %.2f mA" $scale \
  [expr {1e3 * $cells_w}] [expr {1e3 * $macro_w}] [expr {1e3 * ($cells_w + $macro_w)}] \
  [expr {1e3 * ($cells_w + $macro_w) / $supply}]]

# SOURCES
# A slice is fed over the whole length of its M6 supply pins. The top is fed at its bumps: each bump's points on
# one M9 strap become one source as long as the pad. The top's other supply pins are either its M9 straps, which
# stay as strap metal, or stubs at the die edge, which go.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

if {$level eq "top"} {
  require $::env(IR_MAP_SOURCES) "bump source file"
  set stream [open $::env(IR_MAP_SOURCES)]
  set text [read $stream]
  close $stream
  set die [$block getDieArea]
  foreach net {VDD VSS} {
    set start [string first "sources.$net = \[" $text]
    if {$start < 0} { fail "no sources.$net in $::env(IR_MAP_SOURCES)" }
    set list [string range $text $start [string first "\n\]" $text $start]]
    set points [regexp -all -inline {\["(\w+)", *([-0-9.]+), *([-0-9.]+)\]} $list]
    if {![llength $points]} { fail "sources.$net holds no point" }
    set straps [strap_boxes $net M9]
    set along {}
    foreach {- layer x y} $points {
      if {$layer ne "M9"} { fail "source $layer $x $y of $net is not on M9" }
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set found ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set found $strap
          break
        }
      }
      if {$found eq ""} { fail "source M9 $x $y lies on no M9 strap of $net" }
      dict lappend along $found $py
    }

    # One box per run of points on a strap. Each point stands for the strap over half the distance to its
    # neighbours, and a point alone for a pad's quarter of 4 um.
    set gap ""
    dict for {strap ys} $along {
      set ys [lsort -integer -unique $ys]
      for {set i 1} {$i < [llength $ys]} {incr i} {
        set step [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]]}]
        if {$gap eq "" || $step < $gap} { set gap $step }
      }
    }
    if {$gap eq ""} { set gap [expr {4 * $dbu}] }
    set half [expr {$gap / 2}]
    set sources($net) {}
    dict for {strap ys} $along {
      lassign $strap x0 - x1 -
      set low ""
      foreach y [lsort -integer -unique $ys] {
        if {$low ne "" && $y - $half <= $high} {
          set high [expr {$y + $half}]
          continue
        }
        if {$low ne ""} { lappend sources($net) [list $x0 $low $x1 $high] }
        set low [expr {$y - $half}]
        set high [expr {$y + $half}]
      }
      lappend sources($net) [list $x0 $low $x1 $high]
    }
    puts $summary "SOURCES $net [expr {[llength $points] / 4}] points on M9 as [llength $sources($net)] strap pieces"

    set net_object [$block findNet $net]
    set drawn {}
    foreach swire [$net_object getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
      }
    }
    set straps 0
    set stubs 0
    foreach port [$net_object getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set edge [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] || [$box yMin] == [$die yMin] \
            || [$box yMax] == [$die yMax]}]
          if {[dict exists $drawn $key]} {
            incr straps
          } elseif {$edge && min([$box getDX], [$box getDY]) <= 0.1 * $dbu} {
            incr stubs
          } else {
            fail "a $net pin at $key is neither strap metal nor an edge stub"
          }
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net_object getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $net_object $net] }
    set pin [odb::dbBPin_create $port]
    foreach box $sources($net) { odb::dbBox_create $pin [$tech findLayer M9] {*}$box }
    $pin setPlacementStatus FIRM
    puts $summary "PINS $net $straps over strap metal and $stubs edge stubs replaced by the sources"
  }
} else {
  foreach net {VDD VSS} {
    set count 0
    foreach port [[$block findNet $net] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} { fail "$net has a pin on [[$box getTechLayer] getName], not M6" }
          incr count
        }
      }
    }
    if {!$count} { fail "$net has no M6 pin" }
    puts $summary "SOURCES $net $count M6 pins, whole length"
  }
}

# SOLVE
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
  if {![file isfile $out/$net.voltage.csv]} { fail "the solver wrote no voltages for $net" }
}

# OUTLINES
set outlines [open $out/outlines.txt w]
set die [$block getDieArea]
puts $outlines [format "DIE %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  { expr {double($value) / $dbu} }]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $outlines [format "MACRO %s %.3f %.3f %.3f %.3f" [$inst getName] {*}[lmap value \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
}
close $outlines
puts $summary "DONE"
close $summary
