set level $::env(RB_LEVEL)
set corner [string toupper $::env(RB_CORNER)]
set dir $::env(RB_DIR)
set out $::env(RB_OUT)
set platform $::env(PLATFORM_DIR)
set supply_layer [dict get {mmu_top M9 mmu_slice M6} $level]   ;# bumps join the top on M9, the top joins a slice on M6
set failures 0
set shown 0
proc fail {text} {
  incr ::failures
  if {[incr ::shown] <= 20} { puts "readback: $text" }
}

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $dir/$level.lef
set db [ord::get_db]
set master [$db findMaster $level]
if {$master eq "NULL"} { utl::error FLW 1072 "no macro $level in $dir/$level.lef" }
set width [$master getWidth]
set height [$master getHeight]
set lef {}
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  set edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend layers [$layer getName]
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} { set edge 1 }
    }
  }
  if {$type in {POWER GROUND}} {
    dict set supply $name [lsort -unique $layers]
    continue
  }
  dict set lef $name [string map {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
  if {![llength $layers]} {
    fail "$name: no shape in the abstract"
  } elseif {!$edge} {
    fail "$name: no shape of the pin touches the outline"
  }
}
if {![dict size $supply]} { fail "no supply pin in the abstract" }
dict for {name layers} $supply {
  if {$supply_layer ni $layers} { fail "supply pin $name on [join $layers {, }], not on $supply_layer" }
}

# LIBERTY
source $platform/liberty_suppressions.tcl
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $dir/${level}_$::env(RB_CORNER).lib
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} { utl::error FLW 1073 "no single cell $level in ${level}_$::env(RB_CORNER).lib" }
set names {}
foreach pin [get_lib_pins -of_objects $cell] {
  lappend names [get_full_name $pin] [get_property $pin direction]
}
set liberty {}
foreach {name direction} $names {
  # a bus: its bits are listed as pins of their own
  if {![string match {*\[*} $name] && [lsearch -glob [dict keys $names] "$name\\\[*"] >= 0} continue
  if {[dict exists $supply $name]} continue
  dict set liberty $name $direction
}

# NETLIST
set netlist {}
set loads {}
set channel [open $::env(RB_FACTS)]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  if {![regexp {^(\S+) (\w+) (\d+)$} $line - name direction count]} { utl::error FLW 1074 "$::env(RB_FACTS): unparsed line '$line'" }
  if {[dict exists $supply $name]} continue
  dict set netlist $name $direction
  dict set loads $name $count
}
close $channel

set constant {}
set channel [open $dir/${level}_func.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line - name]} { lappend constant $name }
}
close $channel

foreach {view pins} [list "the Liberty view" $liberty "the netlist" $netlist] {
  dict for {name direction} $lef {
    if {![dict exists $pins $name]} {
      fail "$name: in the abstract, not in $view"
    } elseif {[dict get $pins $name] ne $direction} {
      fail "$name: $direction in the abstract, [dict get $pins $name] in $view"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $lef $name]} { fail "$name: in $view, not in the abstract" }
  }
}

# CHIP NETLIST
# One chip flop launches each input and one captures each output, on axi_clk for the AXI4-Lite pins and the
# interrupt and on clk for the rest.
set clocks [lsearch -all -inline -regexp [dict keys $lef] {^(clk|axi_clk)$}]
if {"clk" ni $clocks} { utl::error FLW 1075 "no clk pin on $level" }
set flop DFFHQNx1_ASAP7_75t_R
set buses {}
dict for {name direction} $lef {
  if {$name in $clocks} continue
  if {[regexp {^(.+)\[(\d+)\]$} $name - base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set wires {}
set probe {}
set connections {}
set flops {}
set index 0
dict for {base bits} $buses {
  set members [expr {[llength $bits] ? [lmap bit [lsort -integer -decreasing $bits] {string cat $base "\[$bit\]"}] : [list $base]}]
  set nets {}
  foreach name $members {
    set net w$index
    set clock [expr {"axi_clk" in $clocks && [regexp {^(s_axi_|axi_rst_n$|irq$)} $name] ? "axi_clk" : "clk"}]
    lappend wires $net
    if {[dict get $lef $name] eq "input"} {
      lappend flops "  $flop l$index (.CLK($clock), .D(d$index), .QN($net));"
      lappend wires d$index
      dict set probe $name [list u_blk/$name]
    } else {
      lappend flops "  $flop c$index (.CLK($clock), .D($net), .QN());"
      dict set probe $name [list c$index/D]
    }
    lappend nets $net
    incr index
  }
  lappend connections [expr {[llength $bits] ? ".$base\({[join $nets {, }]}\)" : ".$base\([lindex $nets 0]\)"}]
}
foreach clock $clocks { lappend connections ".$clock\($clock\)" }
set channel [open $out/chip_top.v w]
puts $channel "// Written by flow/check/readback.tcl: $level as a cell with a chip flop on every signal pin."
puts $channel "module chip_top ([join $clocks {, }]);"
foreach clock $clocks { puts $channel "  input $clock;" }
foreach wire $wires { puts $channel "  wire $wire;" }
puts $channel "  $level u_blk ([join $connections {, }]);"
puts $channel [join $flops \n]
puts $channel "endmodule"
close $channel

read_verilog $out/chip_top.v
link_design chip_top
create_clock -name clk -period 943 [get_ports clk]
if {"axi_clk" in $clocks} { create_clock -name axi_clk -period 1886 -waveform {0 943} [get_ports axi_clk] }

# TIMED PINS
# An input without a load in the netlist, or held constant by the func SDC, has no arc and may stay untimed. The
# chip's clocks are ideal and its nets have no wire, so the slacks only show that the arcs are read.
set timed 0
set untimed {}
set worst {INF INF}
dict for {name where} $probe {
  set pin [get_pins [lindex $where 0]]
  set slacks [list [get_property $pin slack_max] [get_property $pin slack_min]]
  set open 0
  foreach slack $slacks {
    if {$slack eq "INF" || abs($slack) > 1e20} { set open 1 }
  }
  if {$open} {
    if {[dict get $lef $name] eq "input" && ([dict get $loads $name] == 0 || $name in $constant)} {
      lappend untimed $name
    } else {
      fail "$name: not timed in the chip netlist ([dict get $lef $name], [dict get $loads $name] loads in the netlist)"
    }
    continue
  }
  incr timed
  set worst [lmap old $worst new $slacks { expr {$old eq "INF" || $new < $old ? $new : $old} }]
}

puts [format "readback %s %s: %d signal pins in the abstract, %d in the Liberty view, %d in the netlist; supply pins %s" \
  $level $corner [dict size $lef] [dict size $liberty] [dict size $netlist] \
  [join [lmap {name layers} $supply {string cat $name " on " [join $layers /]}] {, }]]
puts [format "readback %s %s: %d pins timed in the chip netlist; %d inputs untimed with no load or held constant: %s" \
  $level $corner $timed [llength $untimed] [join [lsort -dictionary $untimed] { }]]
puts [format "readback %s %s: chip-level slack with ideal clocks and no wire, setup %s ps, hold %s ps (for information)" \
  $level $corner {*}[lmap value $worst {expr {$value eq "INF" ? "none" : [format %.1f $value]}}]]
if {$failures} {
  puts "readback: $failures failures"
  puts "HANDOFF READBACK FAIL $level $corner"
  exit 1
}
puts "HANDOFF READBACK PASS $level $corner"
