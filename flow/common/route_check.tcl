# Check session of route_changed.tcl: the router's own rule check around the changed nets, on the routed design
# read from its DEF with every net regular. In the scratch session the held nets were special shapes, and the
# router did not judge corner spacing against them: top route 8's route ECO left 5 Corner Spacing markers between
# a changed net and a held one, which the sign-off command's routing check also found, and which this check finds.
# Markers between two unchanged nets were there before the change and are not counted here, nor are markers of one
# net alone.
#
# Inputs by environment: ROUTE_CHECK_DEF, ROUTE_NETS (the changed nets, one a line), ROUTE_CHECK_OUT (the markers
# with a changed net, one a line: type, nets, box), and ORFS's TECH_LEF, SC_LEF and ADDITIONAL_LEFS.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}[expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(ROUTE_CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set changed {}
set list [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $list]] "\n"] { dict set changed $name 1 }
close $list

# Boxes: each changed net's wires, 1 um wider on every side, merged where they overlap.
set margin $dbu
set boxes {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set x1 ""
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {$x1 eq ""} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      } else {
        set x1 [expr {min($x1, [$shape xMin])}]
        set y1 [expr {min($y1, [$shape yMin])}]
        set x2 [expr {max($x2, [$shape xMax])}]
        set y2 [expr {max($y2, [$shape yMax])}]
      }
    }
  }
  if {$x1 eq ""} continue
  lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set joined 0
    for {set i 0} {$i < [llength $result]} {incr i} {
      lassign [lindex $result $i] a1 b1 a2 b2
      if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
        lset result $i [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} { lappend result $box }
  }
  set boxes $result
}

set out [open $::env(ROUTE_CHECK_OUT).tmp w]
set count 0
set index 0
foreach box $boxes {
  set report [file rootname $::env(ROUTE_CHECK_OUT)]_$index.rpt
  drt::check_drc -box $box -output_file $report -marker_name route_check_$index
  set text [read [set handle [open $report]]]
  close $handle
  foreach {- type body} [regexp -all -inline {violation type: ([^\n]*)\n((?:\t[^\n]*\n?)*)} $text] {
    set nets [regexp -all -inline {net:(\S+)} $body]
    set names {}
    set hit 0
    foreach {- name} $nets {
      if {$name ni $names} { lappend names $name }
      if {[dict exists $changed $name]} { set hit 1 }
    }
    # A marker of one net alone (a width or end-of-line marker on a patch) is left out: read from a DEF, this
    # check draws such markers on nets that neither the sign-off command's routing check nor the kit's deck flags
    # (the change's trial had them on its tie nets), while every marker between two nets that it drew on top route
    # 8 was one of the sign-off command's.
    if {!$hit || [llength $names] < 2} continue
    regexp {bbox = ([^\n]*)} $body -> where
    puts $out [list $type $names $where]
    incr count
  }
  incr index
}
close $out
file rename -force $::env(ROUTE_CHECK_OUT).tmp $::env(ROUTE_CHECK_OUT)
utl::info FLW 1140 "route check: [llength $boxes] boxes around the changed nets, $count markers with a changed net"
