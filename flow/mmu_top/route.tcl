# LAYER CAPACITY
# Over the slices only M7 is free, and the gaps between slices carry the pool adders that sit between the slices'
# band-side pins and the band register. At the kit's 25% reduction on every layer the gaps overflowed on M4, so M4
# to M7 keep 90% of their tracks. M2 and M3 keep the kit's reduction for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FAR-LOAD SLEW
# repair_design judges a net by its driver, so it passes a net whose driver switches fast and whose far load sees
# the slew of a long resistive wire. On top route 3 four band legs ran 115 um on M3 down the east column, and their
# far station inputs read 342 to 452 ps at SS (limit 320) with the driver at 20 ps; repair_design found none of them.
# Here every input pin whose slew is above the limit less the margin gets a buffer halfway between its driver and
# the loads that are over, driving those loads alone. The lowered limit holds only for the report. The legs are
# dont_touch (repeaters.tcl), which is also why repair_design passed them.

proc repair_load_slew {limit_ps margin_percent buffer_cell prefix} {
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
