# LAYER CAPACITY
# Over the slices only M7 is free, and the gaps between slices carry the pool adders that sit between the slices'
# band-side pins and the band register. At the kit's 25% reduction on every layer the gaps overflowed on M4, so M4
# to M7 keep 90% of their tracks. M2 and M3 keep the kit's reduction for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTER OF THE ROUTE ECO
# The route ECO routes the nets that it changed in a scratch session (flow/common/route_scratch.tcl), which reads
# this file. FastRoute counts M7 over the slices as blocked (global_route.tcl), so there it sent every changed net
# that crosses a slice round it through a column on M2 and M3: on the trial of the route ECO with the clk inputs'
# hold shift on top route 11, net4468, 56.5 um on M7 before the ECO, came back as about 160 um on M2 and M3, and the
# far-load buffers that the rounds put on it read up to 384.8 ps of slew (at most 320). CUGR, as in the top's global
# route, keeps such a net on M7.
set ::route_scratch_global_route_args {-use_cugr}

# FAR-LOAD SLEW
# repair_design judges a net by its driver, so it passes a net whose driver switches fast and whose far load sees
# the slew of a long resistive wire. On top route 3 four band legs ran 115 um on M3 down the east column, and their
# far station inputs read 342 to 452 ps at SS (limit 320) with the driver at 20 ps; repair_design found none of them.
# Here every input pin whose slew is above the limit less the margin gets a buffer halfway between its driver and
# the loads that are over, driving those loads alone. The lowered limit holds only for the report. The legs are
# dont_touch (repeaters.tcl), which is also why repair_design passed them.

proc repair_load_slew {limit_ps margin_percent buffer_cell prefix {skip {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set threshold [expr {$limit_ps * (100.0 - $margin_percent) / 100.0}]
  set_max_transition $threshold [current_design]
  set report [with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }]
  set_max_transition $limit_ps [current_design]
  set loads {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} continue
    # The report prints the timer's pin names, in which the database's escapes of brackets are dropped, so each is
    # found through the timer.
    set pin [get_pins -quiet $name]
    set iterm [expr {[llength $pin] == 1 ? [sta::sta_to_db_pin $pin] : "NULL"}]
    if {$iterm eq "NULL"} {
      utl::warn FLW 1064 "far-load slew $slew ps at $name: no such cell pin in the database, left as it is"
      continue
    }
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict lappend loads [$net getName] [list $iterm $slew $pin]
  }
  set count 0
  dict for {net_name entries} $loads {
    if {$net_name in $skip} continue
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} {
      utl::warn FLW 1061 "far-load slew on $net_name: no driving cell, left to repair_design"
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach entry $entries {
      lassign $entry iterm slew pin
      lassign [$iterm getAvgXY] - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins $pin
      utl::info FLW 1062 [format "far-load slew %.1f ps at %s on %s" $slew [$iterm getName] $net_name]
    }
    set n [llength $entries]
    lassign [nearest_row_point [expr {round(($dx + $sx / $n) / 2.0)}] [expr {round(($dy + $sy / $n) / 2.0)}]] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    # A band leg is dont_touch so that repair leaves the repeater plan alone; the buffer is one more station on
    # it, and both halves keep the mark.
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    if {$keep} {
      $net setDoNotTouch 1
      [[lindex $entries 0 0] getNet] setDoNotTouch 1
    }
    incr count
  }
  utl::info FLW 1063 "far-load slew: $count buffers at $threshold ps and above"
  return $count
}

# STRAIGHT LEGS
# CUGR routes most band legs that cross a slice on M7, the only layer free over the slices, but it sends a few round
# a slice through a column on M3 and M4: on the clean build of release 1.2 the leg from station n2 to n0 of slice 1's
# pool_delta[2] ran 76 um east on M4, 115 um down the east column on M3 and 76 um back (267 um for 115 um), and its
# far station read 418 ps of slew at global route. Each band leg whose global route is more than 20 um longer than
# the span of its pins' gcells gets a route of its own: an M7 trunk in a column free of M7 straps near its pins, M4
# from each pin's gcell to the trunk, and vias between. The column with the fewest M7 wires along the trunk wins.
# plan_straight_legs finds them on CUGR's route and returns each leg's segments and pin gcells; guide_straight_legs
# gives the legs these guides at the end of global routing. The global router itself keeps its own route of them:
# grt::read_segments replaces every net's route and refuses CUGR's, which reach pins through their shapes (GRT-0263).
proc plan_straight_legs {work_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

  # The global route as it stands, net by net, and the M7 wires in each gcell of each column.
  grt::write_segments $work_file
  set channel [open $work_file]
  set routes [dict create]
  set name ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || $line eq "("} continue
    if {$line eq ")"} { set name ""; continue }
    if {[llength $line] == 1} { set name $line; dict set routes $name {}; continue }
    if {[llength $line] != 6} { utl::error FLW 1070 "straight legs: unread line in $work_file: $line" }
    dict lappend routes $name $line
  }
  close $channel
  array set m7_use {}
  dict for {net segments} $routes {
    foreach segment $segments {
      lassign $segment x1 y1 l1 x2 y2 l2
      if {$l1 ne "M7" || $l2 ne "M7" || $x1 != $x2} continue
      for {set y [expr {min($y1, $y2)}]} {$y <= max($y1, $y2)} {incr y $step} {
        incr m7_use($x1,[gcell_index $grid_y $y])
      }
    }
  }

  # Columns that an M7 strap of the grid touches carry no trunk.
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }

  set count 0
  set skipped 0
  set legs [dict create]
  foreach net [$block getNets] {
    if {![string match band_leg_* [$net getName]] || ![dict exists $routes [$net getName]]} continue
    # Each pin is every gcell its shapes touch, since the global router takes its own point on them.
    set pins {}
    array unset pin_level
    foreach iterm [$net getITerms] {
      set level 9
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { set level [expr {min($level, [$layer getRoutingLevel])}] }
        }
      }
      set box [$iterm getBBox]
      set cells {}
      for {set i [gcell_index $grid_x [$box xMin]]} {$i <= [gcell_index $grid_x [expr {[$box xMax] - 1}]]} {incr i} {
        for {set j [gcell_index $grid_y [$box yMin]]} {$j <= [gcell_index $grid_y [expr {[$box yMax] - 1}]]} {incr j} {
          lappend cells [list [gcell_center $grid_x [lindex $grid_x $i]] [gcell_center $grid_y [lindex $grid_y $j]]]
        }
      }
      lappend pins [list $level $cells]
      set pin_level($level) 1
    }
    if {[llength $pins] < 2} continue
    set xs {}
    set ys {}
    foreach pin $pins {
      foreach cell [lindex $pin 1] {
        lappend xs [lindex $cell 0]
        lappend ys [lindex $cell 1]
      }
    }
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set span [expr {$y_high - $y_low + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set length 0
    foreach segment [dict get $routes [$net getName]] {
      lassign $segment x1 y1 l1 x2 y2 l2
      incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    if {$length <= $span + 20 * $dbu || $y_high - $y_low < 20 * $dbu} continue

    # The column: within eight gcells of the pins' middle, free of straps, fewest M7 wires along the trunk.
    set middle [gcell_center $grid_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set best ""
    set best_cost 1e9
    for {set k -8} {$k <= 8} {incr k} {
      set column [expr {$middle + $k * $step}]
      set touched 0
      foreach strap $straps {
        lassign $strap low high
        if {$high > $column - $step / 2 && $low < $column + $step / 2} { set touched 1; break }
      }
      if {$touched} continue
      set most 0
      for {set y $y_low} {$y <= $y_high} {incr y $step} {
        set index [gcell_index $grid_y $y]
        if {[info exists m7_use($column,$index)]} { set most [expr {max($most, $m7_use($column,$index))}] }
      }
      set cost [expr {$most + 0.1 * abs($k)}]
      if {$most < 6 && $cost < $best_cost} {
        set best $column
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::warn FLW 1071 "straight legs: no free M7 column near [$net getName], left as routed ([expr {$length / $dbu}] um)"
      incr skipped
      continue
    }

    set segments {}
    foreach pin $pins {
      lassign $pin level cells
      foreach cell $cells {
        lassign $cell x y
        for {set l $level} {$l < 4} {incr l} { lappend segments "$x $y M$l $x $y M[expr {$l + 1}]" }
        for {set l $level} {$l > 4} {incr l -1} { lappend segments "$x $y M[expr {$l - 1}] $x $y M$l" }
        if {$x != $best} { lappend segments "[expr {min($x, $best)}] $y M4 [expr {max($x, $best)}] $y M4" }
        for {set l 4} {$l < 7} {incr l} { lappend segments "$best $y M$l $best $y M[expr {$l + 1}]" }
      }
    }
    lappend segments "$best $y_low M7 $best $y_high M7"
    set terms {}
    foreach pin $pins {
      lassign $pin level cells
      foreach cell $cells { lappend terms [concat $cell $level] }
    }
    dict set legs [$net getName] [list [lsort -unique $segments] $terms]
    for {set y $y_low} {$y <= $y_high} {incr y $step} { incr m7_use($best,[gcell_index $grid_y $y]) }
    utl::info FLW 1072 [format "straight legs: %s on M7 at x %.3f um (%.1f um routed, pins span %.1f um)" \
      [$net getName] [expr {double($best) / $dbu}] [expr {double($length) / $dbu}] [expr {double($span) / $dbu}]]
    incr count
  }
  utl::info FLW 1073 "straight legs: $count band legs to route on M7, $skipped left as routed"
  return $legs
}

# Guides as the global router writes them: a wire is a guide on its layer over the gcells it spans, a via a guide on
# its lower layer in its gcell, and the pin's layer in each pin gcell is marked as reaching the pin.
proc guide_straight_legs {legs} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  dict for {name leg} $legs {
    lassign $leg segments terms
    set net [$block findNet $name]
    $net clearGuides
    foreach segment $segments {
      lassign $segment x1 y1 l1 x2 y2 l2
      set i1 [gcell_index $grid_x $x1]
      set i2 [gcell_index $grid_x $x2]
      set j1 [gcell_index $grid_y $y1]
      set j2 [gcell_index $grid_y $y2]
      set box [odb::new_Rect [lindex $grid_x $i1] [lindex $grid_y $j1] [lindex $grid_x [expr {$i2 + 1}]] \
        [lindex $grid_y [expr {$j2 + 1}]]]
      odb::dbGuide_create $net [$tech findLayer $l1] [$tech findLayer $l2] $box 0
    }
    foreach term $terms {
      lassign $term x y level
      set i [gcell_index $grid_x $x]
      set j [gcell_index $grid_y $y]
      set box [odb::new_Rect [lindex $grid_x $i] [lindex $grid_y $j] [lindex $grid_x [expr {$i + 1}]] \
        [lindex $grid_y [expr {$j + 1}]]]
      set layer [$tech findLayer M$level]
      set via [$tech findLayer M[expr {$level < 4 ? $level + 1 : $level - 1}]]
      [odb::dbGuide_create $net $layer $via $box 0] setIsConnectedToTerm 1
    }
  }
  utl::info FLW 1074 "straight legs: [dict size $legs] band legs guided on M7"
}

proc gcell_index {lines value} {
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set index [expr {($value - [lindex $lines 0]) / $step}]
  return [expr {max(0, min($index, [llength $lines] - 2))}]
}

proc gcell_center {lines value} {
  set index [gcell_index $lines $value]
  return [expr {([lindex $lines $index] + [lindex $lines [expr {$index + 1}]]) / 2}]
}
