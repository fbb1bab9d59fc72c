# TARGETS
set utilization_target 54.0         ;# specification, percent of the slice core
set utilization_band {53.0 55.0}
set channel_limit 12.0              ;# specification, um
set slvt_limit 32.0                 ;# specification, percent of the standard cells
set chain_limit 500                 ;# specification, flops
set slice_master mmu_slice
set slice_count 8
set slice_chain_count 12
set top_chain_count 3               ;# the top's own, two on clk and one on axi_clk

# SESSION
set failures 0
set figures {}

# A row of the table, with a result of 1, 0 or n/a. A failing row counts against the verdict.
proc figure {item measured target pass} {
  if {$pass eq "n/a"} {
    set result "not judged"
  } elseif {$pass} {
    set result pass
  } else {
    set result FAIL
    incr ::failures
  }
  lappend ::figures [list $item $measured $target $result]
}

# A line for each object that misses its target, at most 20 of a kind.
proc fault {kind text} {
  incr ::faults($kind)
  if {$::faults($kind) <= 20} { puts "FAIL $kind: $text" }
}

proc count {kind} {
  return [expr {[info exists ::faults($kind)] ? $::faults($kind) : 0}]
}

proc display {name} {
  return [string map {\\ {}} $name]
}

proc span {lengths} {
  if {[llength $lengths] == 0} { return "none" }
  return "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

proc verdict {} {
  foreach kind [lsort [array names ::faults]] {
    if {$::faults($kind) > 20} { puts "FAIL $kind: [expr {$::faults($kind) - 20}] more" }
  }
  puts ""
  puts [format "%-34s %-50s %-40s %s" item measured target result]
  foreach row $::figures {
    puts [format "%-34s %-50s %-40s %s" {*}$row]
  }
  puts ""
  if {$::failures || [array size ::faults]} {
    puts "ROUTED TARGETS FAIL"
    exit 1
  }
  puts "ROUTED TARGETS PASS"
  exit 0
}

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level ni {slice top}} {
  fault level "CHECK_LEVEL is '$level', not slice or top"
  verdict
}
foreach name [concat CHECK_ODB CHECK_CHAINS [expr {$level eq "top" ? "CHECK_SLICE_CHAINS" : ""}]] {
  if {![info exists ::env($name)]} { fault setting "$name is not set" }
}
if {[array size faults]} { verdict }
set database $::env(CHECK_ODB)
if {![file exists $database]} {
  fault database "$database does not exist"
  verdict
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set design [expr {$level eq "slice" ? $slice_master : "mmu_top"}]
figure "design" [$block getName] $design [expr {[$block getName] eq $design}]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# ROUTING
# The figures are meant for the routed layout, so an unrouted net fails the check. A net with a single terminal
# (test_mode in the slice, whose logic is tied off) has nothing to route.
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    fault unrouted "[display [$net getName]] has no routing"
  }
}
figure "routed signal nets" "[expr {$signal_nets - $unrouted}] of $signal_nets" "every one" \
  [expr {$signal_nets > 0 && $unrouted == 0}]

# CELL GROUPS
# Fill and decap cells share the LEF class CORE SPACER. They are counted nowhere below.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    lappend macros $inst
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area $master]}]
  } elseif {$type eq "CORE_SPACER"} {
    continue
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
    lappend cells $inst
  }
}

# UTILIZATION
# Standard cells (tie cells included) plus tap cells plus macros, over the core area. Fill and decap are left out.
# This is how the sign-off command's placement figure utilisation_pct is formed, so the two agree to the digit.
if {$level eq "slice"} {
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area : 0.0}]
  lassign $utilization_band low high
  figure "utilization" [format "%.2f%% (%.1f + %.1f + %.1f of %.1f um2)" $utilization $cell_area $tap_area \
    $macro_area $core_area] [format "%.0f%% (%.1f to %.1f%%)" $utilization_target $low $high] \
    [expr {$utilization >= $low && $utilization <= $high}]
}

# PLAIN CHANNELS
# The columns west and east of the slices, the strips north and south of them and the gaps between slices. The gap
# between slices 3 and 4 holds the band and is printed but not judged.
if {$level eq "top"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {![regexp {u_slice_([0-9]+)$} [$inst getName] -> index]} {
      fault channel "[$inst getName] has no slice index"
      continue
    }
    lappend slices [list $index $inst [[$inst getBBox] yMin]]
  }
  figure "slices" [llength $slices] $slice_count [expr {[llength $slices] == $slice_count}]

  # Slice 0 is the northernmost, so the index rises from north to south.
  set slices [lsort -integer -decreasing -index 2 $slices]
  set order [lmap slice $slices {lindex $slice 0}]
  set planned_order {}
  for {set index 0} {$index < $slice_count} {incr index} { lappend planned_order $index }
  figure "slice order, north to south" [join $order " "] [join $planned_order " "] [expr {$order eq $planned_order}]

  set west {}
  set east {}
  foreach slice $slices {
    set box [[lindex $slice 1] getBBox]
    lappend west [expr {[$box xMin] - [$die xMin]}]
    lappend east [expr {[$die xMax] - [$box xMax]}]
  }
  set gaps {}
  set band {}
  set north {}
  set south {}
  set above [$die yMax]
  set above_name "die edge"
  foreach slice $slices {
    lassign $slice index inst
    set box [$inst getBBox]
    set width [expr {$above - [$box yMax]}]
    if {$above_name eq "die edge"} {
      set north $width
    } elseif {$above_name eq "u_slice_3" && [$inst getName] eq "u_slice_4"} {
      set band $width
    } else {
      lappend gaps $width
    }
    set above [$box yMin]
    set above_name [$inst getName]
  }
  if {[llength $slices]} { set south [expr {$above - [$die yMin]}] }

  # A negative width is a slice beyond the die or over its neighbour, and fails like a wide channel.
  set limit [expr {round($channel_limit * $dbu)}]
  set target "0 to $channel_limit um"
  foreach {item widths} [list "west column" $west "east column" $east "north strip" [list $north] \
                              "south strip" [list $south] "gaps between slices" $gaps] {
    if {[llength $widths] == 0 || [lsearch -exact $widths {}] >= 0} {
      figure $item "not found" $target 0
      continue
    }
    set low [tcl::mathfunc::min {*}$widths]
    set high [tcl::mathfunc::max {*}$widths]
    set measured [expr {$low == $high ? "[um $high] um" : "[um $low] to [um $high] um"}]
    figure $item $measured $target [expr {$low >= 0 && $high <= $limit}]
  }
  if {$band eq ""} {
    figure "band (slices 3 and 4)" "not found" "slices 3 and 4 adjacent" 0
  } else {
    figure "band (slices 3 and 4)" "[um $band] um" "not a plain channel" n/a
  }
  figure "gaps counted" [llength $gaps] [expr {$slice_count - 2}] [expr {[llength $gaps] == $slice_count - 2}]
}

# SLVT SHARE
# The specification counts cells, so the count is judged and the area share is printed beside it. Taps, fill and
# decap are not counted. The slices' cells are judged in the slice's own run, and since the block's share is a
# weighted mean of the two levels' shares, the block is within the limit when both levels are.
set vt_count(SL) 0
set vt_area(SL) 0.0
set unknown 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr unknown
    fault vt "[display [$inst getName]] ([$master getName]) has no threshold voltage in its name"
    continue
  }
  incr vt_count($vt)
  set vt_area($vt) [expr {[info exists vt_area($vt)] ? $vt_area($vt) + [area $master] : [area $master]}]
}
set counted [expr {[llength $cells] - $unknown}]
set slvt_share [expr {$counted ? 100.0 * $vt_count(SL) / $counted : 0.0}]
set slvt_area_share [expr {$cell_area > 0 ? 100.0 * $vt_area(SL) / $cell_area : 0.0}]
figure "SLVT share by count" [format "%.1f%% (%d of %d cells)" $slvt_share $vt_count(SL) [llength $cells]] \
  "at most $slvt_limit%" [expr {[llength $cells] > 0 && $unknown == 0 && $slvt_share <= $slvt_limit}]
figure "SLVT share by area" [format "%.1f%% (%.1f of %.1f um2)" $slvt_area_share $vt_area(SL) $cell_area] \
  "for information" n/a

# SLICE CHAIN LIST
# The top sees a slice as a block, so the length of a slice chain is read from the slice's chain list. The slice's
# own run holds that list to the slice's netlist.
proc read_chains {path} {
  set chains {}
  if {![file exists $path]} {
    fault chain-file "$path does not exist"
    return $chains
  }
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} continue
    if {[catch {lrange $line 0 end} words] || ![string is integer -strict [lindex $words 0]]
        || [lindex $words 1] != [llength $words] - 2} {
      fault chain-file "a line of $path is not a chain, a length and that many flops"
      continue
    }
    dict set chains [lindex $words 0] [lrange $words 2 end]
  }
  close $stream
  return $chains
}

if {$level eq "top"} {
  set slice_chains [read_chains $::env(CHECK_SLICE_CHAINS)]
  set slice_lengths [lmap chain [dict keys $slice_chains] {llength [dict get $slice_chains $chain]}]
  figure "slice chain list" "[dict size $slice_chains] chains, [span $slice_lengths]" "$slice_chain_count chains" \
    [expr {[dict size $slice_chains] == $slice_chain_count && [count chain-file] == 0}]
}

# SCAN CHAINS
set scan_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} { lappend scan_flops $inst }
}

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan inputs of flops, scan inputs of slices and scan output ports that a net reaches through buffers and
# inverters. A flop output also drives functional logic, which is not followed.
proc chain_loads {start} {
  set pending [list $start]
  set seen [list $start]
  set loads {}
  set ports {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend loads $iterm
      } elseif {[buffer_like $inst]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[$output getNet] ni $seen} {
            lappend seen [$output getNet]
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $ports]
}

# Each chain is traced from scan_in[c] to scan_out[c]. At the top, a chain that enters a slice at scan_in[n] leaves
# it at scan_out[n] and counts the length of slice chain n.
set chain_total [expr {$level eq "slice" ? $slice_chain_count : $top_chain_count + $slice_count * $slice_chain_count}]
set traced {}
set own_lengths {}
set through_lengths {}
set own_complete 0
set through_complete 0
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$block findBTerm $scan_out] eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fault chain "chain $chain has no connected scan_in\[$chain\] and scan_out\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set order {}
  set length 0
  set passes {}
  set last "scan_in\[$chain\]"
  set complete 0
  while 1 {
    lassign [chain_loads $net] loads ports
    if {[llength $loads] == 0 && $ports eq [list $scan_out]} {
      set complete 1
      break
    }
    if {[llength $loads] != 1 || [llength $ports]} {
      set reached [lmap load $loads {display "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
      fault chain "chain $chain after [display $last] reaches scan inputs {$reached} and ports {$ports}"
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [[$load getMTerm] getName]
      if {![regexp {\[([0-9]+)\]} $pin -> segment]} {
        fault chain "chain $chain enters [$inst getName] at $pin, which has no chain index"
        break
      }
      set key "[$inst getName] $segment"
      if {[info exists on_chain($key)]} {
        fault chain "chain $chain enters [$inst getName] at $pin, which chain $on_chain($key) already used"
        break
      }
      set on_chain($key) $chain
      lappend passes $key
      if {![info exists slice_chains] || ![dict exists $slice_chains $segment]} {
        fault chain "chain $chain passes [$inst getName] on slice chain $segment, which the slice chain list lacks"
        break
      }
      incr length [llength [dict get $slice_chains $segment]]
      set last "[$inst getName]/scan_out\[$segment\]"
      set output [$inst findITerm "scan_out\[$segment\]"]
    } else {
      if {[info exists on_chain($inst)]} {
        fault chain "chain $chain reaches [display [$inst getName]], which is already on chain $on_chain($inst)"
        break
      }
      set on_chain($inst) $chain
      lappend order [$inst getName]
      incr length
      set last [$inst getName]
      set output [$inst findITerm QN]
      if {$output eq "NULL"} { set output [$inst findITerm Q] }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fault chain "chain $chain ends at the unconnected output of [display $last]"
      break
    }
    set net [$output getNet]
  }
  dict set traced $chain $order
  if {$length > $chain_limit} {
    fault chain-length "chain $chain holds $length flops"
  }
  if {[llength $passes]} {
    lappend through_lengths $length
    incr through_complete $complete
  } else {
    lappend own_lengths $length
    incr own_complete $complete
  }
}

proc within {lengths limit} {
  return [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] <= $limit}]
}

set own_count [expr {$level eq "slice" ? $slice_chain_count : $top_chain_count}]
figure "scan chains of the $level" "$own_complete complete, [span $own_lengths]" \
  "$own_count, at most $chain_limit flops" \
  [expr {$own_complete == $own_count && [llength $own_lengths] == $own_count && [within $own_lengths $chain_limit]}]
if {$level eq "top"} {
  set through_count [expr {$slice_count * $slice_chain_count}]
  figure "chains through slices" "$through_complete complete, [span $through_lengths]" \
    "$through_count, at most $chain_limit flops" \
    [expr {$through_complete == $through_count && [llength $through_lengths] == $through_count
           && [within $through_lengths $chain_limit]}]
}

set stray 0
foreach flop $scan_flops {
  if {![info exists on_chain($flop)]} {
    incr stray
    fault chain "[display [$flop getName]] is on no chain"
  }
}
figure "scan flops on a chain" "[expr {[llength $scan_flops] - $stray}] of [llength $scan_flops]" "every one, once" \
  [expr {$stray == 0 && [llength $scan_flops] > 0}]

# The chain list beside the database must give the traced order of the level's own chains, since the scan flush
# reads it.
set listed_chains [read_chains $::env(CHECK_CHAINS)]
set listed 0
dict for {chain flops} $listed_chains {
  if {[dict exists $traced $chain] && [dict get $traced $chain] eq $flops && [llength $flops]} {
    incr listed
  } else {
    fault chain-file "chain $chain in [file tail $::env(CHECK_CHAINS)] differs from the netlist"
  }
}
figure "chains as listed" "$listed of [dict size $listed_chains] match [file tail $::env(CHECK_CHAINS)]" \
  "$own_count listed, every one" [expr {$listed == $own_count && [dict size $listed_chains] == $own_count}]

# VERDICT
verdict
