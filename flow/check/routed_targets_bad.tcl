read_db $::env(CHECK_ODB)

set level $::env(CHECK_LEVEL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set chains {}
set stream [open $::env(CHECK_CHAINS)]
foreach line [split [read $stream] \n] {
  if {[string trim $line] ne ""} { dict set chains [lindex $line 0] [lrange $line 2 end] }
}
close $stream

# Chain B is appended to chain A. The scan_out port of A moves to the end of B, and the port of B to the net that fed
# the head of B, so both chains still end at their ports, A holding both chains' flops and B none.
proc join_chains {first second} {
  set block [ord::get_db_block]
  set tail [$block findInst [lindex [dict get $::chains $first] end]]
  set head [$block findInst [lindex [dict get $::chains $second] 0]]
  set first_out [$block findBTerm "scan_out\[$first\]"]
  set second_out [$block findBTerm "scan_out\[$second\]"]
  set second_end [$second_out getNet]

  set head_input [$head findITerm SI]
  set second_start [$head_input getNet]
  $head_input disconnect
  $head_input connect [[$tail findITerm QN] getNet]

  $first_out disconnect
  $second_out disconnect
  $first_out connect $second_end
  $second_out connect $second_start
  puts "chain $second appended to chain $first"
}

# UNROUTED NET
set cut ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set cut [$net getName]
    odb::dbWire_destroy [$net getWire]
    break
  }
}
puts "routing of '$cut' removed"

# SLVT ABOVE THE LIMIT
# Every other LVT or RVT logic cell is swapped for its SLVT twin, which has the same footprint. Spare cells are
# dont_touch, which refuses the swap (ODB-0368), so they keep their flavor.
set swapped 0
set turn 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} continue
  if {[incr turn] % 2} continue
  set twin [$db findMaster "${stem}SL"]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped cells swapped to SLVT"

# LONG CHAIN
if {$level eq "slice"} {
  join_chains 0 1
} else {
  join_chains 96 97
}

# UTILIZATION ABOVE THE BAND
# Buffers stacked on the first site of the core raise the slice to 56%. Decap would not do, because it counts as fill.
if {$level eq "slice"} {
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set added 0
  while {$used < 0.56 * $core_area} {
    set inst [odb::dbInst_create $block $buffer "utilization_buffer_$added"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    set used [expr {$used + $buffer_area}]
    incr added
  }
  puts "$added buffers added"
}

# WIDE CHANNELS
# Slice 5 moves 8 um east, so its west column is 14 um and it overhangs the die by 2 um. Slice 1 moves 10 um south,
# so the gap above it is about 13 um and it overlaps slice 2.
proc shift {name dx dy} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
  $inst setPlacementStatus $status
  puts "$name moved by $dx $dy um"
}

if {$level eq "top"} {
  shift u_slice_5 8.0 0.0
  shift u_slice_1 0.0 -10.0
}

write_db $::env(BAD_ODB)
