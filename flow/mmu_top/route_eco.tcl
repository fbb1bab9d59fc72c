source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc

set ::clock_tree_built 1

# The session does not carry the flow's dont-use list, and on top route 10 the first round's hold repair put in 18
# HB4xp67 delay cells, which the list excludes.
set_dont_use $::env(DONT_USE_CELLS)

# ROUNDS
# A round extracts the database, repairs it on the extracted wires, legalizes the new and resized cells and routes
# the changed nets alone (route_changed.tcl), then extracts again. Another round runs, up to three, while that
# extraction still shows a slew, load or setup miss, or hold under ECO_HOLD_MARGIN: the repairs of a round judge
# their own new nets on estimates, and on top route 7 two hold buffers drove 57 um of wire that their estimate had
# missed (0.73 ns of slew at sign-off); on top route 8d a far-load buffer of round 2 saw 326 ps at its input (limit
# 320). After the third round the extraction only reports.
source [file dirname [info script]]/route.tcl
source [file dirname [info script]]/../common/route_changed.tcl
set ::route_changed_setup [file dirname [info script]]/route.tcl
# Corner markers are patched before their nets are routed again: the clean make signoff's route ECO left 2, 11 and
# more markers after three rounds of routing them again (runs/signoff_make_2.rst).
set ::route_changed_patch_corners 1
set block [ord::get_db_block]
set test_ports [get_ports {scan_enable test_mode}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]

proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 1042 [format "%s, %s corner: setup %.1f ps, hold %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
proc report_modes {stage} {
  foreach {mode value} {func 0 scan_shift 1} {
    set_case_analysis $value $::test_ports
    report_slack "$stage, $mode"
    unset_case_analysis $::test_ports
  }
}

# EXTRACTION
# Extraction drops the router's patch wires from the database that it works on, so it runs in a session of its own
# on a file. Every net is estimated first, so that the nets which the repair adds get an estimate, and the
# extracted parasitics replace the estimates of all others at both corners.
proc extract_round {odb} {
  set ::round_odb $odb
  set spef [file rootname $odb].spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -threads $::env(NUM_CORES) -no_init -no_splash \
    -exit [file dirname $::route_eco_script]/extract.tcl >@ stdout 2>@ stderr
  set ::round_spef $spef
  read_round_spef
}
proc read_round_spef {} {
  estimate_parasitics -placement
  read_spef -corner slow $::round_spef
  read_spef -corner fast $::round_spef
}
set ::route_eco_script [info script]

# CELLS AND NETS
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

# LEGALIZATION
# Only new and resized cells may move.
proc legalize_new {block cells_before} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
}

# HOLD BUFFERS BY THEIR LOADS
# Hold repair puts its delay cell by the driver, so the weak cell drives the whole wire to the loads. On top route 7
# and in both rounds of top route 8's first ECO, two HB4xp67 at the AXI block drove 57 um down to a buffer (26.6 fF,
# 0.64 ns of slew against 0.32), and repair_design left them. A new hold buffer whose loads lie further than
# ECO_HOLD_BUFFER_REACH um from it is moved to their mean place, so that the driver, which drove that wire before
# the repair, still drives it, and the delay cell drives a short one.
proc place_hold_buffers {block cells_before} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_HOLD_BUFFER_REACH) * $dbu}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || ![string match "hold*" [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      lassign [$iterm getAvgXY] - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
    foreach bterm [[$output getNet] getBTerms] {
      lassign [$bterm getFirstPinLocation] - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
    if {$n == 0} continue
    set x [expr {round($sx / $n)}]
    set y [expr {round($sy / $n)}]
    lassign [$inst getLocation] ix iy
    if {abs($x - $ix) + abs($y - $iy) <= $reach} continue
    utl::info FLW 1045 [format "hold buffer %s moved %.1f um to its %d loads" [$inst getName] \
      [expr {(abs($x - $ix) + abs($y - $iy)) / double($dbu)}] $n]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 1046 "$moved hold buffers moved to their loads"
}

# REGISTERS ON A BRANCH OF THE TREE
# The tree builder can hang a register on a branch net of the register tree instead of a leaf: on the clean build of
# release 1.2 u_bridge.access_wdata[14] sat on clkbuf_3_3__f_clk_regs's net, 81 um from its driver, on a net that
# spans 177 um to eight leaf buffers, and read 95.6 ps of clock slew at TT at sign-off (at most 60). Each register on
# a branch net of either tree further than ECO_CLOCK_SINK_REACH um from the branch's driver moves to the leaf net
# whose driver is nearest to it, before the first extraction: both nets are routed again at once, since a net whose
# pins change under extracted parasitics stops the estimator (EST-0104), and the rounds then start from the
# extraction of that database. Returns the nets that changed.
proc move_branch_registers {block reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_leaf_[0-9]+_(clk_regs|axi_clk)$} $name -> tree]} {
      dict lappend leaves $tree $inst
    } elseif {[regexp {^clkbuf_[0-9][0-9_f]*_(clk_regs|axi_clk)$} $name -> tree]} {
      lappend branches [list $inst $tree]
    }
  }
  set moved 0
  set changed {}
  foreach branch $branches {
    lassign $branch driver tree
    if {![dict exists $leaves $tree]} continue
    set net [[$driver findITerm Y] getNet]
    lassign [[$driver findITerm Y] getAvgXY] - dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isClocked] || [string match clkbuf_* [[$iterm getInst] getName]]} continue
      lassign [$iterm getAvgXY] - x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$distance <= $reach_um} continue
      set best ""
      set best_distance 0
      foreach leaf [dict get $leaves $tree] {
        lassign [[$leaf findITerm Y] getAvgXY] - lx ly
        set d [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
        if {$best eq "" || $d < $best_distance} {
          set best $leaf
          set best_distance $d
        }
      }
      set leaf_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      lappend changed [$net getName] [$leaf_net getName]
      utl::info FLW 1047 [format "%s/%s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] $distance [$leaf_net getName] $best_distance]
      incr moved
    }
  }
  utl::info FLW 1048 "$moved registers moved from branch nets of the trees to leaf nets"
  return [lsort -unique $changed]
}

# CLOCK SINKS FAR FROM THEIR DRIVER
# In top route 11 u_axi.s_axi_rdata[17] hung 141.9 um from wire4597, a repeater that the repairs had put on the
# axi_clk tree's branch net clknet_3_5_0_axi_clk, and read 71.7 ps of clock slew at TT at sign-off (at most 60). The
# axi_clk tree has no leaf near it. The clock sinks of a net that lie further than ECO_CLOCK_BUFFER_REACH um from
# its driver get a buffer of their own, halfway between the driver and their mean place, before the first
# extraction. Returns the nets that changed.
proc buffer_far_clock_sinks {block reach_um master_name} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 1056 "no master $master_name for the clock sinks' buffers" }
  set changed {}
  set index 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] - dx dy
    set far {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isClocked]} continue
      lassign [$iterm getAvgXY] - x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) <= $reach_um} continue
      lappend far $iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {![llength $far]} continue
    set name clock_reach_$index
    incr index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round(($dx + $sx / [llength $far]) / 2.0)}] [expr {round(($dy + $sy / [llength $far]) / 2.0)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    lappend changed [$net getName] [$output getName]
    utl::info FLW 1055 "$name takes [llength $far] clock sinks of [$net getName] further than $reach_um um from its driver"
  }
  return $changed
}

proc violators {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# HOLD BY FLAVOR
# Hold repair can stop short on a west input into a slice: on top route 10 it left u_slice_3/enq_valid[0] at
# -1.2 ps at FF behind a plain input buffer whose setup slack was 76.7 ps, and made no move at any hold margin. A cell
# on a path still short of the hold margin moves to its next slower flavor (SLVT to LVT, LVT to RVT), which keeps its
# footprint and pins, as long as setup through it keeps the margin. Path slacks and -slack_max are in the library's
# unit, ps.
proc swap_hold_flavors {margin_ps} {
  set swapped 0
  for {set pass 0} {$pass < 6} {incr pass} {
    # Path objects go stale when a cell changes, so each path's output pins are read by name first.
    set pin_lists {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin_ps -group_path_count 100 \
      -endpoint_path_count 1] {
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} { lappend names [get_full_name $pin] }
      }
      lappend pin_lists $names
    }
    set changed 0
    foreach names $pin_lists {
      foreach name $names {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set inst [get_cells -of_objects $pin]
        if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} continue
        set cell [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $cell -> stem flavor]} continue
        set target [get_lib_cells -quiet */${stem}[expr {$flavor eq "SL" ? "L" : "R"}]]
        if {![llength $target]} continue
        replace_cell $inst [lindex $target 0]
        set setup [find_timing_paths -path_delay max -corner slow -through $pin -group_path_count 1]
        if {[llength $setup] && [get_property [lindex $setup 0] slack] < $::env(ECO_SETUP_MARGIN)} {
          replace_cell $inst [lindex [get_lib_cells */$cell] 0]
          continue
        }
        incr swapped
        incr changed
        break
      }
    }
    if {!$changed} break
  }
  utl::info FLW 1050 "$swapped cells moved to a slower flavor for hold"
}

# SETUP BY FLAVOR AND SIZE
# repair_timing -setup stops with a segmentation fault on the routed top of the pause reset RTL, in the global
# router's callback for a cell whose master it swaps (grt::GlobalRouter::addDirtyNet), with buffering alone as
# well. replace_cell outside repair_timing does not reach that callback. A cell on a path still short of the setup
# margin takes its next faster flavor (RVT to LVT, LVT to SLVT), or else its next larger size of the same function
# and flavor, as long as the path through it gains and hold through it keeps its margin. Path slacks are in ps.
proc larger_cell {cell} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $cell -> base size suffix flavor]} { return "" }
  set best ""
  set best_area 0
  set area [get_property [lindex [get_lib_cells */$cell] 0] area]
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavor] {
    set name [get_name $lib_cell]
    if {![regexp "^${base}x\[0-9\]+f?_ASAP7_75t_$flavor\$" $name]} continue
    set candidate [get_property $lib_cell area]
    if {$candidate <= $area} continue
    if {$best eq "" || $candidate < $best_area} {
      set best $name
      set best_area $candidate
    }
  }
  return $best
}
proc swap_setup_cells {margin_ps hold_margin_ps} {
  set swapped 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set pin_lists {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin_ps -group_path_count 100 \
      -endpoint_path_count 1] {
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} { lappend names [get_full_name $pin] }
      }
      lappend pin_lists [lreverse $names]
    }
    set changed 0
    foreach names $pin_lists {
      foreach name $names {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set inst [get_cells -of_objects $pin]
        set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
        if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} continue
        set cell [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavor]} continue
        if {$flavor ne "SL"} {
          set target ${stem}[expr {$flavor eq "R" ? "L" : "SL"}]
        } else {
          set target [larger_cell $cell]
        }
        if {$target eq "" || ![llength [get_lib_cells -quiet */$target]]} continue
        set before [get_property [lindex [find_timing_paths -path_delay max -corner slow -through $pin] 0] slack]
        replace_cell $inst [lindex [get_lib_cells */$target] 0]
        set after [get_property [lindex [find_timing_paths -path_delay max -corner slow -through $pin] 0] slack]
        set hold [find_timing_paths -path_delay min -corner fast -through $pin]
        if {$after <= $before || ([llength $hold] && [get_property [lindex $hold 0] slack] < $hold_margin_ps)} {
          replace_cell $inst [lindex [get_lib_cells */$cell] 0]
          continue
        }
        incr swapped
        incr changed
      }
    }
    if {!$changed} break
  }
  utl::info FLW 1052 "$swapped cells moved to a faster flavor or a larger size for setup"
}

# WIRES DROPPED BY A REPAIR
# On the first run of the setup swaps, the round's repairs dropped the wires of two nets whose cells and pins they
# left as they were (a BUFx3 to an OAI22x1 each), and routed again in the scratch session they read 525.9 ps of
# slew at the far load. Such a net takes back its wires from the database that the round started from, whose
# object ids are those of the session.
proc restore_dropped_wires {block cells_before pins_before} {
  set source ""
  set restored 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} continue
    set same 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $state} {
        set same 0
        break
      }
    }
    if {!$same} continue
    if {$source eq ""} {
      set source [odb::dbDatabase_create]
      odb::read_db $source $::round_odb
    }
    set source_net [[[$source getChip] getBlock] findNet $name]
    if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} continue
    [odb::dbWire_create $net] append [$source_net getWire]
    utl::info FLW 1054 "wires of $name taken back from [file tail $::round_odb]"
    incr restored
  }
  if {$source ne ""} { odb::dbDatabase_destroy $source }
  utl::info FLW 1053 "$restored nets took back the wires that a repair dropped"
}

# SETUP AND HOLD OF A ROUND
proc repair_timing_round {} {
  # SETUP IN FUNC
  # The slices' views carry the slices' derates in their check arcs, which the repair after the tree met with a
  # margin on estimated wires. Where the extracted wires miss that margin, with scan_enable and test_mode held at 0
  # as sign-off holds them in func and mbist, the cells of those paths are swapped back to the margin before hold is
  # repaired. On top route 7 a repair to zero read +1.0 ps here and -8.5 ps at sign-off, on the west inputs into
  # slice 5 (the flow's extraction against sign-off's, and the hold buffers on the same inputs), so the ECO works to
  # ECO_SETUP_MARGIN and hold repair keeps that margin.
  set_case_analysis 0 $::test_ports
  if {[sta::worst_slack_scene [sta::find_scene slow] max] < $::setup_margin} {
    swap_setup_cells $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
    report_slack "setup repaired, func"
  }
  unset_case_analysis $::test_ports

  # Parasitics are read again after the swaps, since hold repair stops with EST-0104 on cells that changed outside
  # the repairs.
  read_round_spef

  # HOLD BY MODE
  # The flow's constraints leave scan_enable and test_mode free, which times the scan enable's own tree at the
  # functional clock (up to -80 ps of hold at global route in top route 4). Sign-off holds both constant in every
  # mode, so hold is repaired with them held as in func and mbist, then as in scan_shift.
  foreach {mode value} {func 0 scan_shift 1} {
    set_case_analysis $value $::test_ports
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    swap_hold_flavors $::env(ECO_HOLD_MARGIN)
    report_slack "repaired, $mode"
    unset_case_analysis $::test_ports
  }
}

# REPAIR
# Far-load slew (route.tcl), slew and capacitance, setup where it misses, then hold; in the slew round, only the
# first two. Every buffer here costs a route of its nets.
proc repair_round {round {slew_only 0}} {
  set block [ord::get_db_block]
  set cells_before [cell_state $block]
  set pins_before [net_pins $block]
  repair_load_slew $::env(FAR_LOAD_SLEW_LIMIT) $::env(FAR_LOAD_SLEW_MARGIN) $::env(FAR_LOAD_BUFFER) far_load_eco$round
  if {$slew_only} {
    if {[catch {repair_design -verbose} message]} { utl::warn FLW 1051 "slew repair of the slew round: $message" }
  } else {
    repair_design -verbose
    repair_timing_round
  }

  # A round that changed no cell ends the rounds here, since routing and extracting again would read the same misses.
  if {[cell_state $block] eq $cells_before} {
    utl::info FLW 1041 "round $round: no cell changed"
    return 0
  }

  place_hold_buffers $block $cells_before
  legalize_new $block $cells_before

  # Hold repair judges a new buffer's net where it made the buffer, and legalization may put it further from its
  # load. The moved cells' nets are estimated again at their legal places, so repair_design sees them here.
  # On top route 10 this repair stopped in a second round with RSZ-0074, on a net whose global route no longer reached
  # its pins. It is skipped then, and the round's extraction and the next round's repair judge the slew.
  set cells_legal [dict size [cell_state $block]]
  if {[catch {repair_design -verbose} message]} {
    utl::warn FLW 1051 "slew repair after legalization skipped: $message"
  }
  if {[dict size [cell_state $block]] != $cells_legal} { legalize_new $block $cells_before }
  report_modes "round $round, repaired"

  restore_dropped_wires $block $cells_before $pins_before

  # A net is routed again when its pins changed or when one of its cells is new, resized or moved.
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set changed $name 1 }
  }
  set cells_after [cell_state $block]
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
  }
  # Any other net left without wires is routed again.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set changed [$net getName] 1 }
  }
  # Nets that the repair removed are gone from the database.
  set names {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} { lappend names $name }
  }
  utl::info FLW 1041 "round $round: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added,\
    [llength $names] nets routed again"
  if {[llength $names] == 0} { return 0 }
  global_connect
  route_changed_nets $names $::env(RESULTS_DIR)/route_eco_$round
  if {![design_is_routed -verbose]} { utl::error FLW 1043 "nets are left unrouted after the ECO" }
  return 1
}

set cells_start [cell_state $block]
set moved_nets [move_branch_registers $block $::env(ECO_CLOCK_SINK_REACH)]
set buffered_nets [buffer_far_clock_sinks $block $::env(ECO_CLOCK_BUFFER_REACH) $::env(ECO_CLOCK_BUFFER)]
if {[llength $buffered_nets]} { legalize_new $block $cells_start }
set moved_nets [lsort -unique [concat $moved_nets $buffered_nets]]
if {[llength $moved_nets]} {
  global_connect
  route_changed_nets $moved_nets $::env(RESULTS_DIR)/route_eco_0
  if {![design_is_routed]} { utl::error FLW 1049 "nets are left unrouted after the registers moved" }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_round_0.odb
  extract_round $::env(RESULTS_DIR)/5_2_route_round_0.odb
} else {
  extract_round $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
}

# PORT REFERENCE
# The constraints refer every port delay to the register nearest the mean clock arrival, chosen when they are read.
# Read before the extraction, they chose it on the database's estimates, while sign-off chooses it on extracted wires:
# on top route 10 the ECO timed the west inputs from a launch at 543.3 ps and sign-off from pool_size[96] at
# 560.7 ps, so enq_valid[15] into slice 7 read +16.4 ps here and -1.0 ps at sign-off. They are read after it.
# The clk inputs' minimum delay is ECO_CLK_INPUT_HOLD_SHIFT below 0 here, so that their hold is repaired against the
# reference that timing across the hierarchy takes (constraints, Hold of the clk inputs in the route ECO).
set ::route_eco_clk_input_hold_shift $::env(ECO_CLK_INPUT_HOLD_SHIFT)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_modes extracted
set round 1
while {[repair_round $round]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_round_$round.odb
  extract_round $::env(RESULTS_DIR)/5_2_route_round_$round.odb
  report_modes "round $round, extracted"
  set misses 0
  foreach {mode value} {func 0 scan_shift 1} {
    set_case_analysis $value $::test_ports
    if {$mode eq "func" && [sta::worst_slack_scene [sta::find_scene slow] max] < 0} { incr misses }
    foreach corner {slow fast} {
      if {[sta::worst_slack_scene [sta::find_scene $corner] min] < $::hold_margin} { incr misses }
    }
    unset_case_analysis $::test_ports
  }
  if {[violators] == 0 && $misses == 0} break
  if {$round == 3} {
    utl::warn FLW 1044 "round 3 left [violators] slew and capacitance violators and $misses setup misses or hold\
      slacks under the margin; sign-off judges them"
    break
  }
  incr round
}

# SLEW ROUND
# Each round's far-load buffer halves a long wire at most once, and is judged on estimates, so the last round can
# leave a slew miss: on a trial of this ECO on top route 11's detailed route, a third round's far-load buffer read
# 342.6 ps at its input at sign-off (at most 320). Where the extraction still shows a slew or load miss after the
# rounds, one more round repairs far-load slew, slew and load alone, with no setup or hold repair, and is routed and
# extracted like the others.
if {[violators] > 0 && [repair_round slew 1]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_round_slew.odb
  extract_round $::env(RESULTS_DIR)/5_2_route_round_slew.odb
  report_modes "slew round, extracted"
}
# The nets, as a dict, on whose pins the report counts a slew or load miss.
proc slew_violator_nets {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 1 }
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { dict set nets [get_full_name $net] 1 }
  }
  return $nets
}
# LAST SLEW MISSES BY FLAVOR
# The far-load buffers of the rounds can leave the next one short: on 11e of top route 11 a third round's buffer read
# 336.1 ps at its input at sign-off (at most 320), behind a second round's buffer on the same net. After the last
# round, the driver of each net that still has a slew or load miss takes its next faster flavor, which keeps its
# footprint and pins, so neither placement nor routing changes. Repeated, since a swap loads the stage before.
proc swap_slew_drivers {} {
  set swapped 0
  for {set pass 0} {$pass < 3 && [violators] > 0} {incr pass} {
    set nets [slew_violator_nets]
    set changed 0
    foreach name [dict keys $nets] {
      foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set cell [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem flavor]} continue
        set target [get_lib_cells -quiet */${stem}[expr {$flavor eq "R" ? "L" : "SL"}]]
        if {![llength $target]} continue
        replace_cell $inst [lindex $target 0]
        utl::info FLW 1057 "[get_full_name $inst] from $cell to [get_name [lindex $target 0]] for the slew on $name"
        incr swapped
        incr changed
      }
    }
    if {!$changed} break
  }
  utl::info FLW 1058 "$swapped drivers moved to a faster flavor for slew; [violators] slew and capacitance violators left"
}

set_case_analysis 0 $test_ports
swap_slew_drivers
unset_case_analysis $test_ports
report_modes final
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
