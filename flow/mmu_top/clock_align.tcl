# CLOCK ALIGNMENT
# Arrivals are late rising arrivals in ps at the slow corner. A slice's flops are clocked at its pin's arrival plus
# the mean latency of its flops, which the slow view's session writes beside the view.

# The clock pins of the top's own flops on a clock, slices left out.
proc top_flop_clocks {clock} {
  set flops {}
  foreach flop [all_registers -clock $clock -edge_triggered] {
    if {[get_property $flop ref_name] ne "mmu_slice"} { lappend flops $flop }
  }
  return [get_pins -of_objects $flops -filter is_clock]
}

proc late_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# One BUFx4 in front of an instance pin, placed beside the instance that drives or owns it.
proc add_delay {iterm beside} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$beside getLocation] x y
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name clock_delay -net_name clock_delay_net
}

# The input pins from a clock pin up to the clock port's own net, the port side last.
proc clock_path {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set path [list $iterm]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return $path }
    set iterm [[[$net getFirstOutput] getInst] findITerm A]
    if {$iterm eq "NULL"} break
    lappend path $iterm
  }
  utl::error FLW 943 "no clock port found above [get_full_name $pin]"
}

# Offsets of each slice's flops against the mean of the top's clk flops.
proc slice_offsets {insertion core_flops} {
  set target [late_arrival $core_flops]
  set offsets {}
  foreach slice [get_cells * -filter "ref_name == mmu_slice"] {
    set pin [get_pins [get_full_name $slice]/clk]
    dict set offsets $pin [expr {[get_property $pin arrival_max_rise] + $insertion - $target}]
  }
  return $offsets
}

# Align the slices and axi_clk with the top's clk flops to within the tolerance, only by adding delay buffers. The
# top's register branches are delayed until no slice lags the top's flops, then each slice that leads them gets
# delay in front of its clk pin, and the axi_clk root gets delay until its flops match. The refresh script updates
# the parasitics after each round.
proc align_clocks {slice_lib tolerance refresh} {
  set block [ord::get_db_block]
  set insertion [slice_mean_insertion $slice_lib]
  set core_flops [top_flop_clocks clk]

  # The register branches are the highest pins on the top flops' clock paths that no slice path passes. One delay
  # buffer on each moves every top flop alike.
  set slice_pins {}
  foreach pin [dict keys [slice_offsets $insertion $core_flops]] {
    foreach iterm [clock_path $pin] { dict set slice_pins $iterm 1 }
  }
  set heads {}
  foreach pin $core_flops {
    set head {}
    foreach iterm [clock_path $pin] {
      if {[dict exists $slice_pins $iterm]} break
      set head $iterm
    }
    dict incr heads $head
  }
  utl::info FLW 949 "[llength $core_flops] top clk flops on [dict size $heads] register branches"

  set latest [tcl::mathfunc::max {*}[dict values [slice_offsets $insertion $core_flops]]]
  for {set count 0} {$count < 20 && $latest > $tolerance} {incr count} {
    foreach head [dict keys $heads] { add_delay $head [$head getInst] }
    uplevel #0 $refresh
    set previous $latest
    set latest [tcl::mathfunc::max {*}[dict values [slice_offsets $insertion $core_flops]]]
    if {$latest > $previous - 5.0} {
      utl::error FLW 948 "a delay buffer on the register branches moved the latest slice by\
        [format %.1f [expr {$previous - $latest}]] ps"
    }
  }
  utl::info FLW 944 "$count delay buffers on each clk register branch"

  for {set round 0} {$round < 20} {incr round} {
    set offsets [slice_offsets $insertion $core_flops]
    set early [dict filter $offsets script {pin offset} { expr {$offset < -$tolerance} }]
    if {![dict size $early]} break
    dict for {pin offset} $early {
      set iterm [sta::sta_to_db_pin $pin]
      add_delay $iterm [[[$iterm getNet] getFirstOutput] getInst]
    }
    uplevel #0 $refresh
  }
  dict for {pin offset} $offsets {
    set line [format "%s: slice flops %+.1f ps against the top's clk flops" [get_full_name $pin] $offset]
    if {abs($offset) > $tolerance} { utl::error FLW 945 $line }
    utl::info FLW 946 $line
  }

  # The two clocks are aligned at the pins and the paths between them are timed as synchronous.
  set axi_flops [top_flop_clocks axi_clk]
  set axi_head [lindex [clock_path [lindex $axi_flops 0]] end]
  set target [late_arrival $core_flops]
  for {set count 0} {$count < 40 && [late_arrival $axi_flops] < $target - $tolerance} {incr count} {
    add_delay $axi_head [$axi_head getInst]
    uplevel #0 $refresh
  }
  set offset [expr {[late_arrival $axi_flops] - $target}]
  if {abs($offset) > $tolerance} {
    utl::error FLW 950 [format "axi_clk flops %+.1f ps against the clk flops after %d delay buffers" $offset $count]
  }
  utl::info FLW 947 [format "axi_clk flops %+.1f ps against the clk flops after %d delay buffers" $offset $count]
}
