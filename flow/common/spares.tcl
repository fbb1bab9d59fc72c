# SPARE CELLS

# Free site intervals of every row, as a dict from row index to a list of {x_min x_max} in database units. Fixed
# cells (macros, taps, port buffers, repeater stations) and hard placement blockages take their sites. Cells that
# global placement has only spread are not fixed and take none, since detailed placement legalizes them around the
# spares.
proc spare_free_sites {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    lappend taken [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend taken [$blockage getBBox]
  }

  set rows [$block getRows]
  set free [dict create]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set box [[lindex $rows $index] getBBox]
    set intervals [list [list [$box xMin] [$box xMax]]]
    foreach other $taken {
      if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
      set cut {}
      foreach interval $intervals {
        lassign $interval low high
        if {[$other xMax] <= $low || [$other xMin] >= $high} {
          lappend cut $interval
          continue
        }
        if {[$other xMin] > $low} { lappend cut [list $low [$other xMin]] }
        if {[$other xMax] < $high} { lappend cut [list [$other xMax] $high] }
      }
      set intervals $cut
    }
    dict set free $index $intervals
  }
  return $free
}

# Place one cell at the free site nearest to (x, y), on the site grid and in the row's orientation, and take its
# sites from free. Returns the updated free dict.
proc spare_place {inst x y free} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {index intervals} $free {
    set row [lindex $rows $index]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set row_y [lindex [$row getOrigin] 1]
    set dy [expr {abs($row_y + [[$row getSite] getHeight] / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set slot 0
    foreach interval $intervals {
      lassign $interval low high
      set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
      set last [expr {$high - $width}]
      if {$last < $first} { incr slot; continue }
      set want [expr {$x - $width / 2}]
      set cell_x [expr {min(max($want, $first), $last)}]
      set cell_x [expr {$origin + (($cell_x - $origin) / $site) * $site}]
      if {$cell_x < $first} { set cell_x $first }
      set distance [expr {abs($cell_x + $width / 2 - $x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $slot $cell_x $row_y [$row getOrient]]
      }
      incr slot
    }
  }
  if {$best eq ""} { utl::error FLW 1080 "no free site for spare [$inst getName]" }

  lassign $best distance index slot cell_x row_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus FIRM

  set intervals [dict get $free $index]
  lassign [lindex $intervals $slot] low high
  set split {}
  if {$cell_x > $low} { lappend split [list $low $cell_x] }
  if {$cell_x + $width < $high} { lappend split [list [expr {$cell_x + $width}] $high] }
  dict set free $index [lreplace $intervals $slot $slot {*}$split]
  return $free
}

# Create one cluster around (x, y) in um: the cells of contents ({master count} pairs), their inputs on tie-low
# cells of at most 16 loads each, outputs open. Returns the cells to be made dont_touch, gates and ties. Flops stay
# free, so that the tree builder and scan stitching treat them as any flop: D is tied, CLK goes to clock_net and SE
# to the scan enable.
proc spare_cluster {name x y contents clock_net enable_net free} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

  set cells 0
  set ties 0
  set tie_net NULL
  set tie_nets {}
  set held {}
  set tie_loads 16
  foreach {master_name count} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 1081 "no master $master_name" }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI { }
          default {
            if {$tie_loads == 16} {
              set tie [odb::dbInst_create $block $tie_master ${name}_tie_$ties]
              set tie_net [odb::dbNet_create $block ${name}_tie_low_$ties]
              [$tie findITerm L] connect $tie_net
              lappend held $tie
              lappend tie_nets $tie_net
              set free [spare_place $tie $x $y $free]
              incr ties
              set tie_loads 0
            }
            $iterm connect $tie_net
            incr tie_loads
          }
        }
      }
      if {![string match SDFH* $master_name]} { lappend held $inst }
      set free [spare_place $inst $x $y $free]
      incr cells
    }
  }
  foreach net $tie_nets { $net setDoNotTouch 1 }
  return [list $free $cells $ties $held]
}

# Every cluster of targets ({name x y contents clock_net} in um), written to report with each cell's place.
proc spare_clusters {targets enable_net report} {
  set block [ord::get_db_block]
  set free [spare_free_sites]
  set total 0
  set tie_total 0
  set held {}
  foreach target $targets {
    lassign $target name x y contents clock_net
    lassign [spare_cluster $name $x $y $contents $clock_net $enable_net $free] free cells ties cluster_held
    incr total $cells
    incr tie_total $ties
    lappend held {*}$cluster_held
  }

  # Supply pins first: global_connect leaves a dont_touch cell unconnected.
  global_connect
  foreach inst $held { $inst setDoNotTouch 1 }

  set dbu [$block getDbUnitsPerMicron]
  set out [open $report w]
  puts $out "cluster\tcell\tmaster\tx_um\ty_um"
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+_[0-9]+(?:_[0-9]+)?)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} continue
    set location [$inst getLocation]
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" $cluster [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
  close $out
  utl::info FLW 1082 "[llength $targets] spare clusters, $total cells and $tie_total tie cells"
}
