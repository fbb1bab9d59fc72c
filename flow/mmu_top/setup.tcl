source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021). Both carry only the
# supply, so the figures of the extraction rules are enough.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The kit estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, so M5 is the closer estimate.
set_wire_rc -clock -layer M5

# SLICE SUPPLY PINS
# The layer's shapes of a supply pin of a macro instance, in die coordinates (DBU). Slices sit in R0 or MX only.
proc supply_pin_shapes {inst net layer} {
  set shapes {}
  set mterm [[$inst getMaster] findMTerm $net]
  if {$mterm eq "NULL"} { return $shapes }
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    utl::error FLW 939 "[$inst getName] is in $orientation, not R0 or MX"
  }
  foreach pin [$mterm getMPins] {
    foreach shape [$pin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} continue
      set x0 [expr {[$box xMin] + [$shape xMin]}]
      set x1 [expr {[$box xMin] + [$shape xMax]}]
      if {$orientation eq "R0"} {
        set y0 [expr {[$box yMin] + [$shape yMin]}]
        set y1 [expr {[$box yMin] + [$shape yMax]}]
      } else {
        set y0 [expr {[$box yMax] - [$shape yMax]}]
        set y1 [expr {[$box yMax] - [$shape yMin]}]
      }
      lappend shapes [list $x0 $y0 $x1 $y1]
    }
  }
  return $shapes
}

# The mean latency from the slice's clk pin to its flops, from the file that the view's session writes beside the
# Liberty view.
proc slice_mean_insertion {library} {
  set name [file rootname $library].clock
  if {![file exists $name]} { utl::error FLW 992 "no flop insertion file $name beside the slice view" }
  set channel [open $name]
  set line [gets $channel]
  close $channel
  if {![regexp {^flop_insertion_mean_ps ([0-9.]+) flops [0-9]+$} $line -> insertion]} {
    utl::error FLW 993 "$name: unparsed line '$line'"
  }
  return $insertion
}

# SLICE INSERTION DELAY
# The clock_tree_path arc (min or max) of the slice's clk pin in a Liberty view, in ps: the latency from the pin to
# the slice's flops.
proc slice_insertion {library side} {
  set file [open $library]
  set text [read $file]
  close $file
  if {![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin]} {
    utl::error FLW 990 "no clk pin in $library"
  }
  set pattern {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {![regexp [format $pattern $side] $clock_pin -> insertion]} {
    utl::error FLW 991 "no ${side}_clock_tree_path arc on clk in $library"
  }
  return $insertion
}

# ROWS
# The point of a row nearest to (x, y), in database units. A point over a slice can be half a slice's height from
# the nearest site, further than the legalizer searches.
proc nearest_row_point {x y} {
  set best {}
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}
