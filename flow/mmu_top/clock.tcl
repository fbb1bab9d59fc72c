source [file dirname [info script]]/clock_align.tcl

# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which exists only once the tree is built. Read
# the constraints again so that at_mean_arrival takes its reference pin.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# TREE BUFFERS BESIDE THEIR SINKS
# The tree builder puts a buffer where its branch divides, which over the top is often above a slice, and the
# legalizer then takes it to the nearest free row. One buffer of the top's register tree went to the gap above
# slice 3, 70 um from the band flops that it fed, and on extracted wires its leaves came 120 ps late (top route 4,
# hold -59.8 ps at FF). Each buffer of the register trees of both clocks further than 10 um from the row point
# nearest its loads' centre goes there. The branches to the slices stay as built: moved as well, they made the
# slices' clocks early and the input ports into the slices missed setup by up to 109 ps at global route.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk_regs [$inst getName]] && ![string match clkbuf_*_axi_clk [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set sx 0.0
  set sy 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    lassign [$iterm getAvgXY] - x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr loads
  }
  if {$loads == 0} continue
  lassign [nearest_row_point [expr {round($sx / $loads)}] [expr {round($sy / $loads)}]] x y
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  if {$distance <= 10.0} continue
  $inst setLocation $x $y
  utl::info FLW 1065 [format "%s moved %.1f um to its %d loads" [$inst getName] $distance $loads]
}
detailed_placement
estimate_parasitics -placement

# SLICE LEAF BUFFERS
# The tree builder hangs four slices on each of two nets that run 170 um along the stack, which leaves up to 300 ps
# of slew at the far clk pins. Each slice pin gets a buffer of its own, in the channel in front of the pin. Only M7
# crosses a slice, between the stack columns, and the router took the nets between the leaves through the east
# column instead: with the leaves in front of the pins, the placement estimate missed 150 um of each path and the
# slices' clk pins came out 280 to 352 ps on extracted wires against 307 to 333 estimated (top route 2). The leaves
# now stand in the east column at the channel's height, so that the estimate follows the route, and each drives a
# second buffer in front of the pin across the 75 um of channel.
foreach index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_slice_$index]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {[[$inst getBBox] xMax] / double($dbu) + 3.0}]
  set y [expr {([$inst getOrient] eq "R0" ? [$box yMin] - 1.5 * $dbu : [$box yMax] + 1.5 * $dbu) / $dbu}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins u_slice_$index/clk] -location [list $x $y] \
    -buffer_name u_slice_${index}_clock_leaf -net_name u_slice_${index}_clock
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins u_slice_$index/clk] -location [list $x $y] \
    -buffer_name u_slice_${index}_clock_pin -net_name u_slice_${index}_clock_pin
}
estimate_parasitics -placement

# ALIGNMENT
# The mean of each slice's flops is aligned with the mean of the top's flops, since the port budgets on both sides of
# the slice boundary count from the mean arrival. Aligned on the latest slice flop instead, the top's flops came out
# 42 ps after the slices' mean at SS in flat timing, and the top's input ports missed hold there by up to 42 ps. A
# BUFx4 adds about 25 ps, so the tolerance is 15 ps.
align_clocks [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *mmu_slice_ss.lib] 15.0 {estimate_parasitics -placement}

# REPAIR
# The repeater stations stand side by side and were locked for global placement. Repair may size one up into its
# neighbour (a BUFx10 over a BUFx8 stopped the tree step with DPL-0033), so from here on the legalizer may move them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match band_station_* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
