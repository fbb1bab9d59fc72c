read_db $::env(TOP_ODB)

# BUMP ARRAY
# Bumps stand on a 50 um grid centred on the die, VDD and VSS in a checkerboard, each with a 16 um pad. A bump
# feeds every M9 strap of its own net under its pad, at four points spread over the pad's height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {50 * $dbu}]
set pad [expr {16 * $dbu}]
set rows [expr {([$die dy] - $pad) / $pitch + 1}]
set columns [expr {([$die dx] - $pad) / $pitch + 1}]
set x0 [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]

foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set points($net) {}
}

# SOURCE POINTS
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set fed 0
    foreach strap $straps($net) {
      lassign $strap a0 b0 a1 b1
      set centre [expr {($a0 + $a1) / 2}]
      if {$centre < $x - $pad / 2 || $centre > $x + $pad / 2} continue
      foreach step {-3 -1 1 3} {
        set point [expr {$y + $step * $pad / 8}]
        if {$point < $b0 || $point > $b1} continue
        lappend points($net) [format {["M9", %.3f, %.3f]} [expr {double($centre) / $dbu}] [expr {double($point) / $dbu}]]
        incr fed
      }
    }
    if {!$fed} {
      utl::error FLW 970 "no $net strap under the bump at [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
  }
}

set out [open $::env(TOP_SOURCES) w]
puts $out {[power]}
foreach net {VDD VSS} {
  puts $out "sources.$net = \[\n  [join $points($net) ",\n  "]\n\]"
}
close $out
utl::info FLW 971 "$rows x $columns bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points in $::env(TOP_SOURCES)"
