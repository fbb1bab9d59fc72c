# Scratch session of route_changed.tcl: the patched DEF, every net but the changed ones held as special wires, the
# changed nets routed, and their wires written as wire codes. Inputs by environment: ROUTE_DEF, ROUTE_NETS (one net
# a line), ROUTE_SETUP (the level's routing layers and adjustments), ROUTE_WIRES, ROUTE_SCRATCH_DEF and ROUTE_DRC
# (outputs), and ORFS's
# TECH_LEF, SC_LEF, ADDITIONAL_LEFS and DETAILED_ROUTE_END_ITERATION.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}[expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed {}
set list [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $list]] "\n"] { dict set changed $name 1 }
close $list
dict for {name flag} $changed {
  if {[$block findNet $name] eq "NULL"} { utl::error FLW 1120 "route scratch: no net $name in the DEF" }
}

# HELD NETS
# Each shape of a held net's wire, as the database's path iterator gives it (segments with their extensions and
# vias), becomes a special box of the net. The iterator leaves out the router's patches (RECT in the DEF), and the
# wire decoder's patch offsets cannot be read from Tcl, so the patches are read from the DEF's text.
# The entries of a DEF's NETS section, one for each net (the first with the section's head).
proc def_net_entries {path} {
  set def [open $path]
  set text [read $def]
  close $def
  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS" $text]
  if {$nets_start < 0 || $nets_end < 0} { utl::error FLW 1130 "route scratch: no NETS section in $path" }
  return [lrange [split [string range $text $nets_start $nets_end] ";"] 0 end-1]
}

set patches {}
set patch_count 0
foreach entry [def_net_entries $::env(ROUTE_DEF)] {
  if {![regexp {^\s*(?:NETS\s+\d+\s*)?-\s+(\S+)} $entry -> name]} continue
  set found [regexp -all -inline {(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry]
  if {[llength $found] / 8 != [regexp -all {RECT} $entry]} {
    utl::error FLW 1131 "route scratch: a patch of $name is not in the form NEW layer \[TAPER\] ( x y ) RECT ( ... )"
  }
  foreach {- layer x y dx1 dy1 dx2 dy2} $found {
    dict lappend patches $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    incr patch_count
  }
}
utl::info FLW 1132 "route scratch: $patch_count patches read from the DEF"

proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set shapes 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [$pshape cget -point]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  if {[dict exists $::patches [$net getName]]} {
    foreach patch [dict get $::patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $shapes
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  incr shapes [hold_net $net]
  incr held
}
utl::info FLW 1123 "route scratch: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# ROUTING
source $::env(ROUTE_SETUP)
# The level's setup may name the global router's options (::route_scratch_global_route_args).
set args [expr {[info exists ::route_scratch_global_route_args] ? $::route_scratch_global_route_args : {}}]
global_route {*}$args -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# WIRE CODES OF THE CHANGED NETS
# The routed nets are read back from a DEF of the scratch design, in which only they are regular nets: each NEW
# statement is a path of points, vias and patches, which the encoder rebuilds as read_def does.
write_def $::env(ROUTE_SCRATCH_DEF)
set wires {}
foreach entry [def_net_entries $::env(ROUTE_SCRATCH_DEF)] {
  set tokens [regexp -all -inline {\S+} $entry]
  set dash [lsearch -exact $tokens "-"]
  if {$dash < 0} continue
  set name [lindex $tokens [expr {$dash + 1}]]
  set routed [lsearch -exact $tokens "ROUTED"]
  if {$routed < 0} continue
  if {![dict exists $changed $name]} { utl::error FLW 1125 "route scratch: $name is routed but was not changed" }
  set codes {}
  set i [expr {$routed + 1}]
  set n [llength $tokens]
  set x ""
  set y ""
  set new_path 1
  while {$i < $n} {
    set token [lindex $tokens $i]
    if {$token eq "NEW"} {
      set new_path 1
      incr i
    } elseif {$token eq "+"} {
      break
    } elseif {$new_path} {
      if {[$tech findLayer $token] eq "NULL"} { utl::error FLW 1126 "route scratch: $name: no layer $token" }
      lappend codes [list path $token ROUTED]
      set new_path 0
      incr i
    } elseif {$token eq "("} {
      set close [lsearch -exact -start $i $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
      lassign $values px py ext
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      if {[llength $values] == 3} { lappend codes [list point_ext $x $y $ext] } \
        elseif {[llength $values] == 2} { lappend codes [list point $x $y] } \
        else { utl::error FLW 1127 "route scratch: $name: point ( $values )" }
      set i [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      set close [lsearch -exact -start $i $tokens ")"]
      lappend codes [list rect {*}[lrange $tokens [expr {$i + 2}] [expr {$close - 1}]]]
      set i [expr {$close + 1}]
    } elseif {$token eq "TAPER"} {
      # A segment of a net with a non-default rule (a clock net) at the default width. The encoder writes the
      # default width unless given the rule, which it is not given here, so the path is read as it stands; the
      # comparison with this session's shapes (route_compare.py) judges the widths.
      incr i
    } elseif {$token in {VIRTUAL MASK TAPERRULE STYLE}} {
      utl::error FLW 1128 "route scratch: $name: $token in its routing is not read"
    } else {
      if {[$tech findVia $token] ne "NULL"} { lappend codes [list tech_via $token] } \
        elseif {[$block findVia $token] ne "NULL"} { lappend codes [list via $token] } \
        else { utl::error FLW 1129 "route scratch: $name: no via $token" }
      incr i
    }
  }
  lappend wires $name $codes
}

set out [open $::env(ROUTE_WIRES).tmp w]
puts $out "# Written by route_scratch.tcl: the routed changed nets' wire codes and the vias that they use."
set vias {}
foreach via [$block getVias] {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend vias [$via getName] $boxes
}
puts $out [list set ::route_vias $vias]
puts $out [list set ::route_wires $wires]
close $out
file rename -force $::env(ROUTE_WIRES).tmp $::env(ROUTE_WIRES)
