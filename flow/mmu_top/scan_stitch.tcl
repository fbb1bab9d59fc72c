source $::env(PROJECT_DIR)/flow/common/scan.tcl
source $::env(PROJECT_DIR)/flow/mmu_top/spares.tcl

# CLOCK DOMAINS
# Each scan flop is traced back from its clock pin, through buffers and clock gates, to a clock port.
set block [ord::get_db_block]
set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set port ""
  for {set depth 0} {$depth < 20 && $port eq ""} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set source [[$driver getInst] findITerm [expr {[[$driver getInst] findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set net [$source getNet]
  }
  if {![dict exists $domains $port]} {
    utl::error FLW 961 "[$inst getName] is clocked from '$port', not from clk or axi_clk"
  }
  dict lappend domains $port $inst
}

# CHAINS
# Bits 96 and 97 take the clk flops in a west and an east strip, bit 98 the axi_clk flops. No chain may end on a
# synchronizer's first stage, so such a flop moves to the head of its chain.
set rows [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains [concat [scan_order [dict get $domains clk] 2 $rows] [scan_order [dict get $domains axi_clk] 1 $rows]]
set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach chain $chains bit {96 97 98} {
  if {[llength $chain] > 500} {
    utl::error FLW 962 "chain $bit holds [llength $chain] flops, more than 500"
  }
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set in_net [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_chain_${bit}_in"]
  port_buffer "scan_in_buffer_$bit" $buffer $scan_in $in_net $previous
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_QN"]
      [$flop findITerm QN] connect $previous
    }
  }
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} { remove_dead_net $old_net }
  set out_net [odb::dbNet_create $block "scan_out_$bit"]
  $scan_out connect $out_net
  port_buffer "scan_out_buffer_$bit" $buffer $scan_out $previous $out_net

  puts $out "$bit [llength $chain] [lmap flop $chain { $flop getName }]"
  utl::info FLW 963 "chain $bit: [llength $chain] flops"
}
close $out

# SUPPLIES
# Port buffers, placement buffers and the chain buffers come after the grid, so their supply pins are connected
# here by the grid's own rules.
global_connect
