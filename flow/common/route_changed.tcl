# ROUTING OF CHANGED NETS ONLY
# A detailed route on the routed top rips up and routes every region again, however small the change: the ECO trial's
# 207 gates took 1 h 41 min at 6 threads, 43 and 40 minutes of it in the first two passes over the whole die. Here
# only the changed nets are routed. The patched design goes to a DEF, and a scratch session (route_scratch.tcl)
# reads it, makes every other net special with its wires as special wires (fixed shapes that the router routes
# around and never moves), routes the changed nets globally and in detail, and writes their wires as the database's
# own wire codes. This session then writes those codes into the changed nets, so that no other wire of the database
# is touched, and counts the router's violations, which must be none. The router does not judge corner spacing
# against special shapes, so its rule check then runs around the changed nets with every net regular
# (route_check.tcl): corner markers are patched (patch_corners), and the nets of each marker left are routed again.
#
# Known limit: the clock nets' non-default rule (double spacing) is not carried into the scratch session, so a new
# wire may pass a clock wire at the kit's spacing. The kit's rules hold; the rule of the clock tree does not.

proc route_changed_nets {names work {round 1} {before -1}} {
  set block [ord::get_db_block]
  file mkdir $work
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 1110 "route_changed_nets: no net $name" }
    if {[$net isSpecial]} { utl::error FLW 1111 "route_changed_nets: $name is a supply net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend nets $net
  }
  set list [open $work/changed_nets.txt w]
  foreach name $names { puts $list $name }
  close $list
  foreach file {wires.tcl drc.rpt scratch.def routed.def} { file delete -force $work/$file }
  write_def $work/patched.def
  exec env ROUTE_DEF=$work/patched.def ROUTE_NETS=$work/changed_nets.txt ROUTE_WIRES=$work/wires.tcl \
    ROUTE_SCRATCH_DEF=$work/scratch.def ROUTE_DRC=$work/drc.rpt ROUTE_SETUP=$::route_changed_setup \
    $::env(OPENROAD_EXE) -threads $::env(NUM_CORES) -no_init -no_splash -exit \
    [file join [file dirname $::route_changed_script] route_scratch.tcl] >@ stdout 2>@ stderr
  if {![file exists $work/wires.tcl]} { utl::error FLW 1112 "route_changed_nets: the scratch session wrote no wires" }

  import_routed_wires $work $nets

  # The database against the scratch session, shape for shape (route_compare.py).
  write_def $work/routed.def
  set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}[expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
  if {[catch {exec klayout -b -r [file join [file dirname $::route_changed_script] route_compare.py] \
      -rd a=$work/routed.def -rd b=$work/scratch.def -rd lefs=[join $lefs " "] 2>@1} result]} {
    puts $result
    utl::error FLW 1117 "route_changed_nets: the routed database differs from the scratch session's routing"
  }
  puts [join [lsearch -all -inline -not [split $result "\n"] "Warning:*"] "\n"]
  utl::info FLW 1118 "route_changed_nets: the routed database has the scratch session's shapes on every layer"

  # The router's rule check around the changed nets, with every net regular (route_check.tcl). Corner spacing
  # markers are mended by lengthening the changed net's line end past its neighbour's (patch_corners), and the check
  # runs again. Each net of a marker that is left, the held neighbour too, is routed again.
  set markers [route_check_markers $work check]
  for {set pass 1} {$::route_changed_patch_corners && $pass <= 3} {incr pass} {
    set patched [patch_corners $markers $names]
    if {$patched == 0} break
    write_def $work/routed.def
    set markers [route_check_markers $work check_patched_$pass]
    utl::info FLW 1124 "route_changed_nets: $patched corner spacing markers patched (pass $pass), [llength $markers]\
      markers with a changed net after it"
  }
  if {[llength $markers] == 0} {
    utl::info FLW 1119 "route_changed_nets: no rule marker with a changed net"
    return
  }
  set again {}
  foreach marker $markers {
    puts "  marker: $marker"
    foreach name [lindex $marker 1] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set again $name 1 }
    }
  }
  # The loop stops after three rounds, or as soon as a round leaves no fewer markers than the one before: in the
  # band, dense with the change's nets, the change's trial went from 113 to 112 markers in its first new round.
  if {$round == 3 || ($before >= 0 && [llength $markers] >= $before)} {
    utl::warn FLW 1121 "route_changed_nets: [llength $markers] rule markers with a changed net are left after\
      $round rounds ($work/check.txt)"
    return
  }
  utl::info FLW 1122 "route_changed_nets: [llength $markers] rule markers with a changed net; [dict size $again] nets\
    routed again"
  route_changed_nets [dict keys $again] ${work}_fix$round [expr {$round + 1}] [llength $markers]
}

proc route_check_markers {work name} {
  exec env ROUTE_CHECK_DEF=$work/routed.def ROUTE_NETS=$work/changed_nets.txt ROUTE_CHECK_OUT=$work/$name.txt \
    $::env(OPENROAD_EXE) -threads $::env(NUM_CORES) -no_init -no_splash -exit \
    [file join [file dirname $::route_changed_script] route_check.tcl] >@ stdout 2>@ stderr
  set markers [split [string trim [read [set handle [open $work/$name.txt]]]] "\n"]
  close $handle
  return $markers
}

# CORNER SPACING
# The kit's corner rule (0.02 um between convex corners on M2 to M7) binds line ends on neighbouring tracks whose ends
# nearly meet along the track: with no overlap along the track, the corners stand 0.018 um apart across it. The
# scratch session's router does not judge that against the held nets' special shapes. A marker's changed net gets a
# patch that carries its line end past the neighbour's by one wire width, so that the two wires run side by side
# at the track spacing instead. A patch is a path of one point with a rectangle, as the router writes its own.
proc patch_corners {markers names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  foreach name $names { dict set changed $name 1 }
  set patched 0
  foreach marker $markers {
    lassign $marker type nets where
    if {$type ne "Corner Spacing"} continue
    if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $where -> x1 y1 x2 y2 layer_name]} {
      utl::error FLW 1125 "patch_corners: unread marker box $where"
    }
    foreach value {x1 y1 x2 y2} { set $value [expr {round([set $value] * $dbu)}] }
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    # The rule's spacing, and how far from the marker a line end may lie (a via's pad ends its line).
    set spacing [expr {round(0.02 * $dbu)}]
    set reach $spacing
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set done 0
    foreach name $nets {
      if {$done || ![dict exists $changed $name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      set rect {}
      foreach box [net_layer_boxes $net $layer] {
        lassign $box a1 b1 a2 b2
        if {$vertical} {
          # Beside the marker across the track, with a line end near it along the track.
          if {$a2 != $x1 && $a1 != $x2} continue
          if {$b2 >= $y1 - $reach && $b2 <= $y2 + $reach} {
            set rect [list $a1 [expr {$b2 - $width}] $a2 [expr {max($b2, $y2) + $spacing + $width}]]
          } elseif {$b1 >= $y1 - $reach && $b1 <= $y2 + $reach} {
            set rect [list $a1 [expr {min($b1, $y1) - $spacing - $width}] $a2 [expr {$b1 + $width}]]
          }
        } else {
          if {$b2 != $y1 && $b1 != $y2} continue
          if {$a2 >= $x1 - $reach && $a2 <= $x2 + $reach} {
            set rect [list [expr {$a2 - $width}] $b1 [expr {max($a2, $x2) + $spacing + $width}] $b2]
          } elseif {$a1 >= $x1 - $reach && $a1 <= $x2 + $reach} {
            set rect [list [expr {min($a1, $x1) - $spacing - $width}] $b1 [expr {$a1 + $width}] $b2]
          }
        }
        if {$rect ne ""} break
      }
      if {$rect eq ""} continue
      lassign $rect r1 s1 r2 s2
      set cx [expr {($r1 + $r2) / 2}]
      set cy [expr {($s1 + $s2) / 2}]
      set encoder [odb::dbWireEncoder]
      $encoder append [$net getWire]
      $encoder newPath $layer ROUTED
      $encoder addPoint $cx $cy
      $encoder addRect [expr {$r1 - $cx}] [expr {$s1 - $cy}] [expr {$r2 - $cx}] [expr {$s2 - $cy}]
      $encoder end
      incr patched
      set done 1
    }
  }
  return $patched
}

# The boxes of a net's wire on one layer: its segments and its vias' pads there.
proc net_layer_boxes {net layer} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [$pshape cget -point]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          lappend boxes [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# The scratch session's results written into this database: its violations counted, its vias made, and its wires
# written into the changed nets.
proc import_routed_wires {work nets} {
  set block [ord::get_db_block]
  # The router's violations: the report lists one 'violation type' line for each.
  set violations 0
  if {[file exists $work/drc.rpt]} {
    set report [open $work/drc.rpt]
    foreach line [split [read $report] "\n"] { if {[string match "violation type:*" $line]} { incr violations } }
    close $report
  }
  if {$violations > 0} {
    utl::error FLW 1113 "route_changed_nets: the router left $violations violations ($work/drc.rpt)"
  }

  # Vias that the router made in the scratch session are made here by their shapes.
  source $work/wires.tcl
  set tech [ord::get_db_tech]
  foreach {name boxes} $::route_vias {
    if {[$block findVia $name] ne "NULL"} continue
    set via [odb::dbVia_create $block $name]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
  }

  # The wire codes, replayed through the encoder as read_def builds a wire: every path starts at a point.
  set written 0
  foreach {name codes} $::route_wires {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach code $codes {
      set args [lassign $code op]
      switch -- $op {
        path { lassign $args layer type; $encoder newPath [$tech findLayer $layer] $type }
        point { $encoder addPoint {*}$args }
        point_ext { $encoder addPoint {*}$args }
        tech_via { $encoder addTechVia [$tech findVia [lindex $args 0]] }
        via { $encoder addVia [$block findVia [lindex $args 0]] }
        rect { $encoder addRect {*}$args }
        default { utl::error FLW 1114 "route_changed_nets: unknown wire code $op on $name" }
      }
    }
    $encoder end
    incr written
  }
  set unrouted {}
  foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 1115 "route_changed_nets: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
  }
  utl::info FLW 1116 "route_changed_nets: [llength $nets] nets routed, $written wires written, 0 router violations"
}

set ::route_changed_script [info script]
# Corner patches are on where the caller sets this (the top's route ECO and the metal-only change both do).
if {![info exists ::route_changed_patch_corners]} { set ::route_changed_patch_corners 0 }
