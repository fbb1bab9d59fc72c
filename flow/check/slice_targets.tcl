# TARGETS
set utilization_limit 54.0         ;# specification, percent of the core
set routing_growth 1.24            ;# scan netlist to routed slice, at most
set aspect_range {2.7 3.3}
set chain_count 12
set chain_limit 500                ;# specification, flops
set top_layer M6
set strap_layers {M1 M2 M5 M6}
set supply_pin_layer M6

# Edge, pin layers and port patterns. The band edge is south in the slice's own orientation.
set pin_plan {
  west  {M4 M6} {enq_* credit_* egress_paused*}
  east  {M4 M6} {admit_* pause_* watchdog_storm* slice_ready}
  south {M5}    {pool_* access_* bist_* error_event storm_event rst_n clk scan_* test_mode}
}

# Instance, half of the core, core edge, side that the pins face, orientation.
set macro_plan {
  {u_config.lookup*0*.copy.memory west north west R0}
  {u_config.lookup*1*.copy.memory west north east MY}
  {u_config.lookup*2*.copy.memory west south west MX}
  {u_config.lookup*3*.copy.memory west south east R180}
  {u_watchdog.store.memory east north east MY}
}

# SESSION
set database $::env(CHECK_ODB)
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  puts "TARGETS FAIL"
  exit 1
}
read_db $database
source $::env(SLICE_SETUP)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set failures 0
set figures {}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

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

# A line for each object that misses its target, at most 20 of a kind for each group (a macro, for example).
proc fault {kind text {group ""}} {
  incr ::faults($kind)
  set key [string trim "$kind $group"]
  incr ::printed($key)
  if {$::printed($key) <= 20} { puts "FAIL $kind: $text" }
}

proc count {kind} {
  return [expr {[info exists ::faults($kind)] ? $::faults($kind) : 0}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc display {name} {
  return [string map {\\ {}} $name]
}

# SETTINGS
set die_setting [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
set core_setting [lmap value $::env(CORE_AREA) {expr {round($value * $dbu)}}]
figure "die area (um)" "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]" \
  "DIE_AREA $::env(DIE_AREA)" [expr {[corners $die] eq $die_setting}]
figure "core area (um)" "[um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]" \
  "CORE_AREA $::env(CORE_AREA)" [expr {[corners $core] eq $core_setting}]
figure "MAX_ROUTING_LAYER" $::env(MAX_ROUTING_LAYER) $top_layer [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}]
figure "chains in setup.tcl" $::slice_chains $chain_count [expr {$::slice_chains == $chain_count}]
figure "chain limit in setup.tcl" $::slice_chain_limit "at most $chain_limit" [expr {$::slice_chain_limit <= $chain_limit}]

# UTILIZATION
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set utilization_floor [expr {$utilization_limit / $routing_growth}]
figure "utilization" [format "%.1f%% (%.0f + %.0f + %.0f of %.0f um2)" $utilization $cell_area $tap_area $macro_area \
  $core_area] [format "%.1f to %.1f%%" $utilization_floor $utilization_limit] \
  [expr {$utilization >= $utilization_floor && $utilization <= $utilization_limit}]

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
figure "outline aspect" [format "%.2f (%s x %s um)" $aspect [um [$die dx]] [um [$die dy]]] \
  [join $aspect_range " to "] [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}]

# MACROS
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set planned {}
foreach entry $macro_plan {
  lassign $entry pattern half edge facing orientation
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    figure "macro $pattern" "[llength $found] instances" "one" 0
    continue
  }
  set inst [lindex $found 0]
  lappend planned $inst
  set box [$inst getBBox]

  set measured_half middle
  if {[$box xMax] <= $core_middle} { set measured_half west }
  if {[$box xMin] >= $core_middle} { set measured_half east }

  # Flush means that no row fits between the macro and the core edge.
  set measured_edge none
  set north_gap [expr {[$core yMax] - [$box yMax]}]
  set south_gap [expr {[$box yMin] - [$core yMin]}]
  if {$north_gap >= 0 && $north_gap < $row_height} { set measured_edge north }
  if {$south_gap >= 0 && $south_gap < $row_height} { set measured_edge south }

  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set measured_facing none
  if {$pins} {
    set measured_facing [expr {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
  }

  set measured "$measured_half half, $measured_edge edge, [$inst getOrient], pins $measured_facing"
  set target "$half half, $edge edge, $orientation, pins $facing"
  figure "macro [display [$inst getName]]" $measured $target [expr {$measured eq $target}]
}
set unplanned [expr {[llength $macros] - [llength $planned]}]
set foreign 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $::slice_macro} { incr foreign }
}
figure "macros" "[llength $macros], $foreign not $::slice_macro" "[llength $macro_plan] $::slice_macro" \
  [expr {[llength $macros] == [llength $macro_plan] && $unplanned == 0 && $foreign == 0}]

# KEEP-OUTS
# The tap stage cuts the rows by the halo around each macro, so no row and no cell may enter it.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
  lappend keepouts [list [display [$inst getName]] $keepout]
}
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [corners [$blockage getBBox]] }
}
foreach item $keepouts {
  lassign $item name keepout
  set covered 0
  foreach box $blocked {
    if {[lindex $box 0] <= [lindex $keepout 0] && [lindex $box 1] <= [lindex $keepout 1]
        && [lindex $box 2] >= [lindex $keepout 2] && [lindex $box 3] >= [lindex $keepout 3]} { set covered 1 }
  }
  if {$covered} continue
  foreach row [$block getRows] {
    if {[overlaps [corners [$row getBBox]] $keepout]} {
      fault keep-out "row [$row getName] enters the keep-out of $name and no blockage covers it" $name
    }
  }
}
figure "keep-outs" "[count keep-out] rows inside" \
  "none within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um" [expr {[count keep-out] == 0}]

# Cells are judged once they are legalized. After global placement they still stand off the rows and overlap the
# keep-outs by design, so the row then says that they were not judged.
set site [[lindex [$block getRows] 0] getSite]
lassign [[lindex [$block getRows] 0] getOrigin] row_x row_y
set off_rows 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  if {![$inst isPlaced] || ($x - $row_x) % [$site getWidth] || ($y - $row_y) % [$site getHeight]} { incr off_rows }
}
if {$off_rows} {
  figure "cells in keep-outs" "$off_rows of [llength $cells] cells off the rows" "none" n/a
  puts "NOTE keep-out: the placement is not legalized, so cells in keep-outs are not judged"
} else {
  foreach inst $cells {
    set box [corners [$inst getBBox]]
    foreach item $keepouts {
      lassign $item name keepout
      if {[overlaps $box $keepout]} { fault cell-keep-out "[display [$inst getName]] lies inside the keep-out of $name" $name }
    }
  }
  figure "cells in keep-outs" "[count cell-keep-out] of [llength $cells]" "none" [expr {[count cell-keep-out] == 0}]
}

# PINS
set ports 0
foreach {edge layers patterns} $pin_plan {
  set planned_count($edge) 0
  set placed_count($edge) 0
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set planned_edge ""
  foreach {edge layers patterns} $pin_plan {
    foreach pattern $patterns {
      if {$planned_edge eq "" && [string match $pattern $name]} {
        set planned_edge $edge
        set planned_layers $layers
      }
    }
  }
  if {$planned_edge eq ""} {
    fault pin "$name has no planned edge"
    continue
  }
  incr planned_count($planned_edge)

  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fault pin "$name has [llength $boxes] pin shapes, needs one on the $planned_edge edge"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edge none
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {$edge ne $planned_edge || $layer ni $planned_layers} {
    fault pin "$name is on [expr {$edge eq "none" ? "no" : "the $edge"}] edge on $layer, planned $planned_edge on [join $planned_layers { or }]"
    continue
  }
  incr placed_count($planned_edge)
}
foreach {edge layers patterns} $pin_plan {
  figure "$edge pins" "$placed_count($edge) of $planned_count($edge) in place" "[join $patterns { }] on [join $layers /]" \
    [expr {$planned_count($edge) > 0 && $placed_count($edge) == $planned_count($edge)}]
}
set placed_total 0
foreach {edge layers patterns} $pin_plan { incr placed_total $placed_count($edge) }
figure "signal ports" "$placed_total of $ports in place" "every one on its edge" [expr {$placed_total == $ports}]

# SCAN CHAINS
set scan_flops {}
set plain_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
    incr plain_flops
    fault flop "[display [$inst getName]] ([$master getName]) has no scan"
  }
}
figure "flops without scan" $plain_flops 0 [expr {$plain_flops == 0}]

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan inputs of flops and scan output ports that a net reaches through buffers and inverters. A flop output
# also drives functional logic and ports, which are not followed.
proc chain_loads {start} {
  set pending [list $start]
  set seen [list $start]
  set flops {}
  set ports {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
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
  return [list $flops $ports]
}

# The chains are traced from scan_in[c] to scan_out[c] through the netlist.
set traced {}
set lengths {}
set complete 0
for {set chain 0} {$chain < $::slice_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$block findBTerm $scan_out] eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fault chain "chain $chain has no connected scan_in\[$chain\] and scan_out\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set order {}
  set last "scan_in\[$chain\]"
  while 1 {
    lassign [chain_loads $net] flops ports
    if {[llength $flops] == 0 && $ports eq [list $scan_out]} {
      incr complete
      break
    }
    if {[llength $flops] != 1 || [llength $ports]} {
      set reached [lmap flop $flops {display [$flop getName]}]
      fault chain "chain $chain after [display $last] reaches scan inputs {$reached} and ports {$ports}"
      break
    }
    set flop [lindex $flops 0]
    if {[info exists on_chain($flop)]} {
      fault chain "chain $chain reaches [display [$flop getName]], which is already on chain $on_chain($flop)"
      break
    }
    set on_chain($flop) $chain
    lappend order [$flop getName]
    set last [$flop getName]
    set output [$flop findITerm QN]
    if {$output eq "NULL"} { set output [$flop findITerm Q] }
    set net [$output getNet]
    if {$net eq "NULL"} {
      fault chain "chain $chain ends at the unconnected output of [display $last]"
      break
    }
  }
  dict set traced $chain $order
  lappend lengths [llength $order]
  if {[llength $order] > $chain_limit || [llength $order] > $::slice_chain_limit} {
    fault chain "chain $chain has [llength $order] flops"
  }
}
set stray 0
foreach flop $scan_flops {
  if {![info exists on_chain($flop)]} {
    incr stray
    fault chain "[display [$flop getName]] is on no chain"
  }
}
set range "none"
if {[llength $lengths]} {
  set range "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
figure "scan chains" "$complete complete, $range" "$chain_count of at most $chain_limit" \
  [expr {$complete == $chain_count && $complete == $::slice_chains && [llength $lengths]
         && [tcl::mathfunc::max {*}$lengths] <= $chain_limit}]
figure "scan flops on a chain" "[expr {[llength $scan_flops] - $stray}] of [llength $scan_flops]" "every one, once" \
  [expr {$stray == 0 && [llength $scan_flops] > 0}]

# The chain file must list the traced order, since the flush test reads it. Each line is a Tcl list: chain,
# length and the flops from scan-in to scan-out.
set listed 0
if {[file exists $::env(CHECK_CHAINS)]} {
  set stream [open $::env(CHECK_CHAINS)]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} continue
    if {[catch {lrange $line 0 end} words]} {
      fault chain-file "a line of [file tail $::env(CHECK_CHAINS)] is not a list of names"
      continue
    }
    set chain [lindex $words 0]
    if {[dict exists $traced $chain] && [dict get $traced $chain] eq [lrange $words 2 end]
        && [lindex $words 1] == [llength [lrange $words 2 end]]} {
      incr listed
    } else {
      fault chain-file "chain $chain in [file tail $::env(CHECK_CHAINS)] differs from the netlist"
    }
  }
  close $stream
} else {
  fault chain-file "$::env(CHECK_CHAINS) does not exist"
}
figure "chains as listed" "$listed of [dict size $traced] match [file tail $::env(CHECK_CHAINS)]" "every one" \
  [expr {$listed == $::slice_chains && [count chain-file] == 0}]

# Scan enable must reach SE of every scan flop and clock gate, through buffers only.
set enable_port [$block findBTerm scan_enable]
set enable_reached 0
set enable_pins 0
foreach inst $cells {
  set se [$inst findITerm SE]
  if {$se eq "NULL"} continue
  incr enable_pins
  set net [$se getNet]
  set found 0
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {$enable_port ne "NULL" && [$enable_port getNet] eq $net} {
      set found 1
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![buffer_like $driver]} break
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  if {$found} {
    incr enable_reached
  } else {
    fault scan-enable "[display [$inst getName]]/SE is not driven from scan_enable"
  }
}
figure "scan enable" "$enable_reached of $enable_pins SE pins" "every one from scan_enable" \
  [expr {$enable_pins > 0 && $enable_reached == $enable_pins}]

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ni $supply_layers} { lappend supply_layers [$layer getName] }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        incr high_pins
        fault pin-layer "[$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}
figure "signal pins above $top_layer" $high_pins 0 [expr {$high_pins == 0}]
figure "supply pin layers" [join $supply_layers /] $supply_pin_layer [expr {$supply_layers eq [list $supply_pin_layer]}]

# Via stacks leave small fill patches on the layers between, which are not straps.
set used_layers {}
set high_vias 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getTopLayer] getRoutingLevel] > $top_level} { incr high_vias }
        continue
      }
      if {[$box getWireShapeType] eq "DRCFILL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $used_layers} { lappend used_layers $layer }
      if {$layer ni $strap_layers} {
        fault layer "[$net getName] has a [$box getWireShapeType] on $layer"
      }
    }
  }
}
figure "power strap layers" [join [lsort $used_layers] /] [join $strap_layers /] \
  [expr {[llength $used_layers] > 0 && [count layer] == 0 && $high_vias == 0}]

# VERDICT
foreach key [lsort [array names printed]] {
  if {$printed($key) > 20} { puts "FAIL $key: [expr {$printed($key) - 20}] more" }
}
puts ""
puts [format "%-38s %-44s %-44s %s" item measured target result]
foreach row $figures {
  puts [format "%-38s %-44s %-44s %s" {*}$row]
}
puts ""
if {$failures || [array size faults]} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
