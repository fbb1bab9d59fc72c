# PIN PLACEMENT

# Port names that match the patterns, pattern by pattern and in bit order within each.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      if {[string match $pattern $name] && $name ni $ordered} { lappend matched $name }
    }
    lappend ordered {*}[lsort -dictionary $matched]
  }
  return $ordered
}

# Intervals {low high} in DBU across the given layer that special wires cover, widened by clearance (DBU).
proc supply_keepouts {layer_name clearance vertical} {
  set keepouts {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$vertical} {
          lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend keepouts [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return $keepouts
}

# Spread the ports evenly over the span from..to (um) of one die edge, taking the layers in turn. Each pin goes on
# the nearest free track of its layer that no supply wire of that layer covers and no earlier pin has taken. The
# clearance (um) between a supply wire's edge and a pin's centre line defaults to two minimum spacings.
proc place_ports_on_edge {ports edge from to layers {clearance {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set vertical [expr {$edge in {south north}}]

  set die [$block getDieArea]
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set reach [expr {$clearance eq {} ? 2 * [$layer getSpacing] : round($clearance * $dbu)}]
    set keepouts [supply_keepouts $layer_name $reach $vertical]
    set free($layer_name) {}
    foreach track [lsort -integer $tracks] {
      if {$track < $low || $track > $high} continue
      set blocked 0
      foreach keepout $keepouts {
        if {$track >= [lindex $keepout 0] && $track <= [lindex $keepout 1]} { set blocked 1; break }
      }
      if {!$blocked && ![info exists ::pin_tracks_taken($layer_name,$track)]} { lappend free($layer_name) $track }
    }
    set cursor($layer_name) 0
    set width($layer_name) [$layer getWidth]
  }

  set count [llength $ports]
  if {$count == 0} {
    utl::error FLW 910 "no ports to place on the $edge edge"
  }
  set step [expr {double($high - $low) / $count}]

  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$low + ($index + 0.5) * $step}]
    set candidates $free($layer_name)
    set last [expr {[llength $candidates] - 1}]
    set i $cursor($layer_name)
    if {$i > $last} {
      utl::error FLW 911 "no free $layer_name track for $port on the $edge edge"
    }
    while {$i < $last && [lindex $candidates [expr {$i + 1}]] <= $target} { incr i }
    if {$i < $last && [lindex $candidates $i] < $target
        && abs([lindex $candidates [expr {$i + 1}]] - $target) < abs([lindex $candidates $i] - $target)} {
      incr i
    }
    set best [lindex $candidates $i]
    set cursor($layer_name) [expr {$i + 1}]
    set ::pin_tracks_taken($layer_name,$best) 1

    set position [expr {double($best) / $dbu}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    set side [expr {double($width($layer_name)) / $dbu}]
    set length [expr {10 * $side}]
    set size [expr {$vertical ? [list $side $length] : [list $length $side]}]
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return $count
}

# Every port must have a pin.
proc check_ports_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend missing [$bterm getName] }
  }
  if {[llength $missing]} {
    utl::error FLW 912 "[llength $missing] ports have no pin, first [lrange $missing 0 4]"
  }
}
