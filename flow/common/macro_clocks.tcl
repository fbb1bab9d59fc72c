# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the flops with delay buffers. The plan
# clocks the macros from the flops' tree instead: their clock pins leave the clock net before the tree is built and
# join the ungated leaf net of the nearest flop after it.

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

# Join each remembered pin to the clock net of the nearest flop whose net is an ungated leaf of the tree.
proc reconnect_macro_clocks {root} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$clock getNet]]
  }
  set leaves {}
  foreach entry $::macro_clock_pins {
    lassign $entry name pin
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach flop $flops {
      lassign $flop x y net
      lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] $net]
    }
    set chosen {}
    foreach candidate [lsort -integer -index 0 $ranked] {
      set net [lindex $candidate 1]
      if {[ungated_clock_net $net $root]} {
        set chosen $net
        break
      }
    }
    if {$chosen eq {}} {
      utl::error FLW 943 "no ungated leaf of $root for $name/$pin"
    }
    $iterm connect $chosen
    dict lappend leaves [$chosen getName] "$name/$pin"
  }
  dict for {net pins} $leaves {
    utl::info FLW 944 "leaf $net now also clocks [join $pins {, }]"
  }
}
