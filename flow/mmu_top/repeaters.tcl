# BAND BUSES
# Slice ports on the band side: width, direction, and whether all eight slices share one net or each has its own.
set buses {
  pool_free       {100 input shared}
  access_write    {1 input shared}
  access_offset   {10 input shared}
  access_wdata    {32 input shared}
  access_valid    {1 input own}
  rst_n           {1 input own}
  pool_delta      {40 output own}
  access_done     {1 output own}
  access_response {2 output own}
  access_rdata    {32 output own}
  bist_running    {1 output own}
  bist_done       {1 output own}
  bist_fail       {1 output own}
  error_event     {1 output own}
  storm_event     {1 output own}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICES
# Rank counts slices away from the band in each stack: slices 3 and 4 have rank 0, slices 0 and 7 rank 3.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mmu_slice"} continue
  if {![regexp {^u_slice_([0-7])$} [$inst getName] -> index] || [dict exists $slices $index]} {
    utl::error FLW 1013 "unexpected slice instance [$inst getName]"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  utl::error FLW 1000 "found [dict size $slices] slices, expected 8"
}

proc slice_place {index} {
  if {$index < 4} {
    return [list north [expr {3 - $index}]]
  }
  return [list south [expr {$index - 4}]]
}

foreach index [dict keys $slices] {
  lassign [slice_place $index] stack rank
  set inst [dict get $slices $index]
  if {[$inst getOrient] ne [expr {$stack eq "north" ? "R0" : "MX"}]} {
    utl::error FLW 1015 "[$inst getName] is in [$inst getOrient], which does not face the band"
  }
  set slice_at($stack,$rank) $inst
}

# The pin edge of a slice faces the band: the south edge of the R0 copies, the north edge of the MX copies.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    return [$box yMin]
  }
  return [$box yMax]
}

# NETS BY QUERY
set found {}
set shared_sinks {}
set own_nets {}
dict for {index inst} $slices {
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    set bus [regsub {\[[0-9]+\]$} $port {}]
    if {![dict exists $buses $bus]} continue
    lassign [dict get $buses $bus] width direction sharing
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 1001 "[$inst getName]/$port is not connected"
    }
    dict lappend found $bus [$net getName]
    if {$sharing eq "shared"} {
      dict lappend shared_sinks [$net getName] [list $index $iterm]
    } else {
      dict lappend own_nets $direction [list $net $index $iterm]
    }
  }
}

# CHECKS
# A shared port must reach all eight slices on one net, an own port one slice on a net of its own, and each net
# needs a driver inside the top.
dict for {bus spec} $buses {
  lassign $spec width direction sharing
  set names [expr {[dict exists $found $bus] ? [dict get $found $bus] : {}}]
  set unique [lsort -unique $names]
  set expected [expr {$sharing eq "shared" ? $width : 8 * $width}]
  if {[llength $names] != 8 * $width || [llength $unique] != $expected} {
    utl::error FLW 1002 "$bus: [llength $unique] nets to [llength $names] slice pins, expected $expected nets to\
      [expr {8 * $width}] pins"
  }
  utl::info FLW 1003 [format "%-16s %-6s %3d nets to %3d slice pins" $bus $direction [llength $unique] [llength $names]]
}
dict for {name sinks} $shared_sinks {
  if {[llength $sinks] != 8} {
    utl::error FLW 1004 "$name reaches [llength $sinks] slices, expected 8"
  }
}
set band_inputs [concat [dict keys $shared_sinks] [lmap entry [dict get $own_nets input] { [lindex $entry 0] getName }]]
foreach net $band_inputs {
  set drivers 0
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "mmu_slice"} { incr drivers }
  }
  if {$drivers != 1} {
    utl::error FLW 1005 "$net has $drivers drivers in the top, expected 1"
  }
}
foreach entry [dict get $own_nets output] {
  set net [lindex $entry 0]
  if {[llength [$net getITerms]] < 2} {
    utl::error FLW 1006 "[$net getName] leaves a slice and has no load in the band"
  }
}

# BUFFER SIZES
# By the straight length of the leg. Global routing took some legs beside the access pins on detours of up to
# twice that length, so a leg of one slice pitch gets a BUFx8 and a longer one a BUFx12.
proc buffer_for_leg {length} {
  if {$length <= 10.0} {
    return BUFx2_ASAP7_75t_L
  }
  if {$length <= 60.0} {
    return BUFx8_ASAP7_75t_L
  }
  return BUFx12_ASAP7_75t_L
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc site_name {stack site} {
  return "[string index $stack 0]$site"
}

set band_height [expr {[pin_edge $slice_at(north,0)] - [pin_edge $slice_at(south,0)]}]
set stations {}

# Each station is inserted with the slice pins or the station that it drives, and placed later with its station.
proc add_station {direction stack site loads tag length target} {
  upvar 1 stations stations slice_at slice_at dbu dbu
  set cell [buffer_for_leg [expr {double($length) / $dbu}]]
  set name "band_station_[site_name $stack $site]_$tag"
  set location [list [expr {double($target) / $dbu}] [expr {double([pin_edge $slice_at($stack,$site)]) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name $name \
    -net_name "band_leg_[site_name $stack $site]_$tag"]
  set inst [sta::sta_to_db_inst $buffer]

  # insert_buffer appends a number to both names, which would run into the bit index.
  $inst rename $name
  [[$inst findITerm Y] getNet] rename "band_leg_[site_name $stack $site]_$tag"
  lappend stations [list $inst $stack $site $target $direction]
  return $inst
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_tag {iterm} {
  return [regsub -all {[^A-Za-z0-9]+} [string trimright [[$iterm getMTerm] getName] "\]"] _]
}

# INPUT STATIONS
# No leg runs more than two slice pitches (about 115 um). In each stack a station in the band's outer rows drives
# slices of rank 0 and 1, and for slices of rank 2 and 3 also a second station in the gap at the pins of rank 2.
# With one station for the whole stack the 175 um legs reached 553 ps of slew after global routing, where a leg
# took a detour through the east column.
proc input_stations {sinks tag} {
  upvar 1 stations stations slice_at slice_at dbu dbu
  foreach stack {north south} {
    set near {}
    set far {}
    foreach sink $sinks {
      lassign $sink index iterm
      lassign [slice_place $index] sink_stack rank
      if {$sink_stack ne $stack} continue
      if {$rank < 2} {
        lappend near [list $rank $iterm]
      } else {
        lappend far [list $rank $iterm]
      }
      set target [pin_x $iterm]
    }
    if {![llength $near] && ![llength $far]} continue
    set loads [lmap entry $near { sta_pin [lindex $entry 1] }]
    set reach [tcl::mathfunc::max 0 {*}[lmap entry $near { lindex $entry 0 }]]
    if {[llength $far]} {
      set far_reach [tcl::mathfunc::max {*}[lmap entry $far { lindex $entry 0 }]]
      set length [expr {abs([pin_edge $slice_at($stack,$far_reach)] - [pin_edge $slice_at($stack,2)])}]
      set station [add_station input $stack 2 [lmap entry $far { sta_pin [lindex $entry 1] }] $tag $length $target]
      lappend loads [sta_pin [$station findITerm A]]
      set reach 2
    }
    set length [expr {abs([pin_edge $slice_at($stack,$reach)] - [pin_edge $slice_at($stack,0)])}]
    add_station input $stack 0 $loads $tag $length $target
  }
}

dict for {name sinks} $shared_sinks {
  input_stations $sinks [pin_tag [lindex $sinks 0 1]]
}
foreach entry [dict get $own_nets input] {
  lassign $entry net index iterm
  input_stations [list [list $index $iterm]] "s${index}_[pin_tag $iterm]"
}

# BAND DRIVERS
# The band logic that reads an input bus goes behind a buffer of its own, so that the band driver carries only its
# stations. Left on one net, repair_design put the stations at the end of a fanout tree (a BUFx2 of fanout 14 in
# front of the access_offset stations). Weak drivers become x4, since synthesis left an INVx1 behind the band
# register's QN on most of these nets.
set isolated 0
set resized 0
foreach name $band_inputs {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match band_station_* [[$iterm getInst] getName]]} {
      lappend loads [sta_pin $iterm]
    }
  }
  if {[llength $loads]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name band_load -net_name band_load
    incr isolated
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 1014 "$name lost its driver"
  }
  set inst [$driver getInst]
  if {[regexp {^(INV|BUF)x[1-3]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind vt]} {
    replace_cell [$inst getName] ${kind}x4_ASAP7_75t_$vt
    incr resized
  }
}
utl::info FLW 1012 "$isolated band inputs split from their band loads, $resized band drivers resized to x4"

# OUTPUT STATIONS
# A station in the band's outer rows drives the band loads. Every slice further out has a station in front of its
# own pins, so that its driver sees a leg of a few microns, and the slice of rank 3 one more in the gap at the pins of
# rank 1. Stations are added from the band outward, each in front of the one before.
foreach entry [dict get $own_nets output] {
  lassign $entry net index iterm
  lassign [slice_place $index] stack rank
  set tag "s${index}_[pin_tag $iterm]"
  set target [pin_x $iterm]
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm} { lappend loads [sta_pin $load] }
  }
  set previous [add_station output $stack 0 $loads $tag $band_height $target]
  set sites [dict get {0 {} 1 {1} 2 {2} 3 {1 3}} $rank]
  set from 0
  foreach site $sites {
    set length [expr {abs([pin_edge $slice_at($stack,$site)] - [pin_edge $slice_at($stack,$from)])}]
    set previous [add_station output $stack $site [list [sta_pin [$previous findITerm A]]] $tag $length $target]
    set from $site
  }
}

# STATION ROWS
# Site 0 is the band's outer rows beside the stack (at most 2.7 um deep), site s the gap at the pins of the slice of
# rank s. The clock leaf buffer that clock.tcl puts 1.5 um in front of each slice's clk pin keeps 0.7 um either side.
set depth [expr {round(2.7 * $dbu)}]
set keep [expr {round(0.7 * $dbu)}]
foreach stack {north south} {
  set sign [expr {$stack eq "north" ? 1 : -1}]
  for {set site 0} {$site < 4} {incr site} {
    set slice $slice_at($stack,$site)
    set edge [pin_edge $slice]
    if {$site == 0} {
      set other [expr {$edge - $sign * $depth}]
    } else {
      set box [$slice_at($stack,[expr {$site - 1}]) getBBox]
      set other [expr {$stack eq "north" ? [$box yMax] : [$box yMin]}]
    }
    set low [expr {min($edge, $other)}]
    set high [expr {max($edge, $other)}]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $low && [$box yMax] <= $high && [$box dx] > 100 * $dbu} { lappend rows $row }
    }
    if {![llength $rows]} {
      utl::error FLW 1007 "no rows for the [site_name $stack $site] stations between [expr {double($low) / $dbu}] and\
        [expr {double($high) / $dbu}] um"
    }
    set site_rows($stack,$site) $rows
    set site_edge($stack,$site) $edge
    set clock [$slice findITerm clk]
    set leaf_y [expr {$edge - $sign * round(1.5 * $dbu)}]
    set leaf_x [pin_x $clock]
    foreach row $rows {
      set box [$row getBBox]
      set width [[$row getSite] getWidth]
      set used [lrepeat [expr {[$box dx] / $width}] 0]
      if {$leaf_y >= [$box yMin] && $leaf_y < [$box yMax]} {
        set first [expr {max(0, ($leaf_x - $keep - [$box xMin]) / $width)}]
        set end [expr {min([llength $used] - 1, ($leaf_x + $keep - [$box xMin]) / $width)}]
        for {set k $first} {$k <= $end} {incr k} { lset used $k 1 }
      }
      set occupied([$row getName]) $used
    }
  }
}

# Fixed cells already in these rows (taps) are obstacles.
foreach key [array names site_rows] {
  foreach row $site_rows($key) { set row_at([[$row getBBox] yMin]) $row }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER} || [[$inst getMaster] getName] eq "mmu_slice"} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![info exists row_at($y)]} continue
    set row $row_at($y)
    set row_box [$row getBBox]
    set width [[$row getSite] getWidth]
    set used $occupied([$row getName])
    set first [expr {max(0, ([$box xMin] - [$row_box xMin]) / $width)}]
    set end [expr {min([llength $used], ([$box xMax] - [$row_box xMin] + $width - 1) / $width) - 1}]
    for {set k $first} {$k <= $end} {incr k} { lset used $k 1 }
    set occupied([$row getName]) $used
  }
}

# PLACEMENT
# Each station takes the free sites nearest the x of its slice pins, over the rows of its site, and is locked there.
proc place_station {inst target rows edge} {
  upvar 1 occupied occupied dbu dbu
  set cell_width [[$inst getMaster] getWidth]
  set best {}
  set best_cost [expr {40 * $dbu}]
  foreach row $rows {
    set box [$row getBBox]
    set width [[$row getSite] getWidth]
    set sites [expr {$cell_width / $width}]
    set used $occupied([$row getName])
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $edge)}]
    set home [expr {round(double($target - $cell_width / 2 - [$box xMin]) / $width)}]
    for {set step 0} {$step * $width + $dy < $best_cost} {incr step} {
      foreach k [list [expr {$home + $step}] [expr {$home - $step}]] {
        if {$k < 0 || $k + $sites > [llength $used]} continue
        if {[lsearch -exact [lrange $used $k [expr {$k + $sites - 1}]] 1] >= 0} continue
        set cost [expr {$step * $width + $dy}]
        if {$cost < $best_cost} {
          set best [list $row $k]
          set best_cost $cost
        }
      }
      if {[llength $best] && [lindex $best 0] eq $row} break
    }
  }
  if {![llength $best]} {
    utl::error FLW 1008 "no free site for [$inst getName] within 40 um of [expr {double($target) / $dbu}] um"
  }
  lassign $best row k
  set box [$row getBBox]
  set width [[$row getSite] getWidth]
  set sites [expr {$cell_width / $width}]
  set used $occupied([$row getName])
  for {set i $k} {$i < $k + $sites} {incr i} { lset used $i 1 }
  set occupied([$row getName]) $used
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + $k * $width}] [$box yMin]
  $inst setPlacementStatus LOCKED
}

foreach station [lsort -integer -index 3 $stations] {
  lassign $station inst stack site target
  place_station $inst $target $site_rows($stack,$site) $site_edge($stack,$site)
}

# KEEP
# The legs between stations and slice pins are dont_touch, so repair can neither buffer them nor remove a station.
# The stations themselves stay free: the resizer refuses to buffer a band net in front of a dont_touch load and
# stops the placement (RSZ-3006), and the nets inside the band must stay open to repair.
foreach station $stations {
  set inst [lindex $station 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set band_side 0
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master getName] ne "mmu_slice" && ![string match band_station_* [[$other getInst] getName]]} {
        set band_side 1
      }
    }
    if {!$band_side} { $net setDoNotTouch 1 }
  }
}
global_connect

# SUMMARY
# Stations and the length of the leg each drives (output pin to its farthest load; band loads are not placed yet).
set summary {}
foreach station $stations {
  lassign $station inst stack site target direction
  set key [list [site_name $stack $site] $direction [[$inst getMaster] getName]]
  set out [$inst findITerm Y]
  set origin [$out getBBox]
  set length -1
  foreach load [[$out getNet] getITerms] {
    if {$load eq $out || [[$load getInst] getPlacementStatus] eq "NONE"} continue
    set box [$load getBBox]
    set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
    set length [expr {max($length, $distance)}]
  }
  dict lappend summary $key $length
}
foreach key [lsort [dict keys $summary]] {
  set lengths [lmap length [dict get $summary $key] { if {$length < 0} continue; set length }]
  if {[llength $lengths]} {
    set range [format "legs %.1f to %.1f um" [expr {[tcl::mathfunc::min {*}$lengths] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}$lengths] / double($dbu)}]]
  } else {
    set range "legs into the band"
  }
  utl::info FLW 1009 [format "site %-2s %-6s %-18s %4d  %s" {*}$key [llength [dict get $summary $key]] $range]
}
foreach key [lsort [array names site_rows]] {
  lassign [split $key ,] stack site
  set count 0
  set area 0
  foreach station $stations {
    if {[lindex $station 1] ne $stack || [lindex $station 2] != $site} continue
    incr count
    set area [expr {$area + [[[lindex $station 0] getMaster] getWidth]}]
  }
  set rows [llength $site_rows($key)]
  set length [expr {double([[[lindex $site_rows($key) 0] getBBox] dx]) / $dbu}]
  utl::info FLW 1010 [format "site %-2s %3d stations, %.1f um of cells in %d rows of %.1f um" \
    [site_name $stack $site] $count [expr {double($area) / $dbu}] $rows $length]
}
utl::info FLW 1011 "[llength $stations] band stations placed and locked"
