# ROUTING OF CHANGED NETS ONLY
# A detailed route on the routed top rips up and routes every region again, however small the change: the ECO trial's
# 207 gates took 1 h 41 min at 6 threads, 43 and 40 minutes of it in the first two passes over the whole die. Here
# only the changed nets are routed. The patched design goes to a DEF, and a scratch session (route_scratch.tcl)
# reads it, makes every other net special with its wires as special wires (fixed shapes that the router routes
# around and never moves), routes the changed nets globally and in detail, and writes their wires as the database's
# own wire codes. This session then writes those codes into the changed nets, so that no other wire of the database
# is touched, and counts the router's violations, which must be none. The router does not judge corner spacing
# against special shapes, so its rule check then runs around the changed nets with every net regular
# (route_check.tcl), and the nets of each marker are routed again.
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

  # The router's rule check around the changed nets, with every net regular (route_check.tcl). Each net of a
  # marker that has a changed net, the held neighbour too, is routed again.
  exec env ROUTE_CHECK_DEF=$work/routed.def ROUTE_NETS=$work/changed_nets.txt ROUTE_CHECK_OUT=$work/check.txt \
    $::env(OPENROAD_EXE) -threads $::env(NUM_CORES) -no_init -no_splash -exit \
    [file join [file dirname $::route_changed_script] route_check.tcl] >@ stdout 2>@ stderr
  set markers [split [string trim [read [set handle [open $work/check.txt]]]] "\n"]
  close $handle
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
