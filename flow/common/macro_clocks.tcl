# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the flops with delay buffers. The plan
# clocks the macros from the flops' tree instead: their clock pins leave the clock net before the tree is built and
# join the flops' tree after it.

# Disconnect every clock pin of the master's instances from the clock net, and remember them.
proc disconnect_macro_clocks {master_name pins clock_net} {
  set ::macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $clock_net} {
        utl::error FLW 940 "[$inst getName]/$pin is not on $clock_net"
      }
      $iterm disconnect
      lappend ::macro_clock_pins [list [$inst getName] $pin]
    }
  }
  if {[llength $::macro_clock_pins] == 0} {
    utl::error FLW 941 "no $master_name clock pin found"
  }
  utl::info FLW 942 "[llength $::macro_clock_pins] macro clock pins taken off $clock_net before the tree"
}

# The driver of a clock net reaches the root through buffers and inverters only, with no clock gate on the way.
proc ungated_clock_net {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq {}} { return 0 }
    set net [$input getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Give each macro a clock buffer of its own, fed from the net above the ungated leaf of its nearest flop, so that
# the macro is clocked at the flops' depth. Its two clock pins (25 fF each) would slow a shared leaf.
proc reconnect_macro_clocks {root buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    utl::error FLW 945 "no master $buffer_master"
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$clock getNet]]
  }
  set pins {}
  foreach entry $::macro_clock_pins {
    lassign $entry name pin
    dict lappend pins $name $pin
  }
  set index 0
  dict for {name names} $pins {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach flop $flops {
      lassign $flop x y net
      lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] $net]
    }
    set leaf {}
    foreach candidate [lsort -integer -index 0 $ranked] {
      set net [lindex $candidate 1]
      if {[ungated_clock_net $net $root]} {
        set leaf $net
        break
      }
    }
    if {$leaf eq {}} {
      utl::error FLW 943 "no ungated leaf of $root for $name"
    }
    set driver [[$leaf getFirstOutput] getInst]
    set parent {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
    }
    if {$parent eq {} || $parent eq "NULL"} {
      utl::error FLW 946 "leaf driver [$driver getName] of $name has no input net"
    }

    # BUFFER AT THE MACRO'S CLOCK PINS
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $names {
      [$inst findITerm $pin] connect $net
    }
    set west [expr {[$inst getOrient] in {R0 MX} }]
    # Six microns out, clear of the halo in which the core's straps stop, since a clock buffer draws the most.
    set x [expr {$west ? [$box xMin] - [$master getWidth] - 6000 : [$box xMax] + 6000}]
    set y [expr {max([$box yMin], min([$box yMax] - [$master getHeight], $cy))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 944 "[$buffer getName] on [$parent getName], above leaf [$leaf getName], clocks $name"
    incr index
  }
}
