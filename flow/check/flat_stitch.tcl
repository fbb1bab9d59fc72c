# OpenSTA keeps one parasitic network for each flat net, under the net's highest name. A net that crosses a slice's
# edge has a piece in the top's SPEF and one in the slice's, and neither holds both its driver and its loads, so the
# timer drops them and sees pin capacitance alone. These procedures join the pieces into one network under the top's
# name, in a SPEF that is read after the others and replaces them on those nets.

namespace eval stitch {}

# SPEF READING
# A dict of units (fF and kOhm per unit of the file), nets and ports. nets holds the nets whose names keep_net
# accepts or that reach a port that keep_port accepts, and ports names the net of each such port. A net is a dict of
# name, conn ({pin direction} ...), ports ({port direction} ...), cap ({node value} ...), couple ({node node value}
# ...) and res ({node node value} ...), with the name map applied. A line that is not understood is an error.
proc stitch::read_spef {path keep_net keep_port} {
  set channel [open $path r]
  if {[string match *.gz $path]} { zlib push gunzip $channel }
  set units [dict create cap 1.0 res 1.0]
  set map [dict create]
  set nets [dict create]
  set port_nets [dict create]
  set section header
  set kept 0
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {!$kept && $section in {conn cap res} && ![string match {\**} [string trimleft $line]]} continue
    if {!$kept && [string match {\*I *} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match //* [lindex $words 0]]} continue
    set keyword [lindex $words 0]
    switch -glob -- $keyword {
      {\*C_UNIT} { dict set units cap [expr {[lindex $words 1] * [unit [lindex $words 2] {FF 1.0 PF 1e3}]}] }
      {\*R_UNIT} { dict set units res [expr {[lindex $words 1] * [unit [lindex $words 2] {OHM 1e-3 KOHM 1.0}]}] }
      {\*NAME_MAP} { set section map }
      {\*PORTS} { set section ports }
      {\*D_NET} {
        set name [resolve $map [lindex $words 1]]
        set kept [{*}$keep_net [unescape $name]]
        set net [dict create name $name conn {} ports {} cap {} couple {} res {}]
        set section conn
      }
      {\*CONN} { set section conn }
      {\*CAP} { set section cap }
      {\*RES} { set section res }
      {\*END} {
        if {$kept} { dict set nets [unescape $name] $net }
        set kept 0
        set section between
      }
      {\*P} - {\*I} {
        if {$section ne "conn"} { error "$path:$line_number: connection outside *CONN" }
        set entry [list [resolve $map [lindex $words 1]] [lindex $words 2]]
        if {$keyword eq "*P" && [{*}$keep_port [unescape [lindex $entry 0]]]} {
          set kept 1
          dict set port_nets [unescape [lindex $entry 0]] [unescape $name]
        }
        if {!$kept} continue
        dict lappend net [expr {$keyword eq "*P" ? "ports" : "conn"}] $entry
      }
      default {
        switch $section {
          map {
            if {[llength $words] != 2} { error "$path:$line_number: not a name map entry: $line" }
            dict set map $keyword [lindex $words 1]
          }
          ports {}
          header - between {
            if {[string index $keyword 0] ne "*"} { error "$path:$line_number: unexpected line: $line" }
          }
          cap - res {
            if {![string is double -strict [lindex $words end]]} { error "$path:$line_number: no value in: $line" }
            set nodes [lmap token [lrange $words 1 end-1] { resolve $map $token }]
            if {$section eq "cap" && [llength $words] == 3} {
              dict lappend net cap [list {*}$nodes [lindex $words end]]
            } elseif {[llength $words] == 4} {
              dict lappend net [expr {$section eq "cap" ? "couple" : "res"}] [list {*}$nodes [lindex $words end]]
            } else {
              error "$path:$line_number: unexpected line: $line"
            }
          }
          default { error "$path:$line_number: unexpected line: $line" }
        }
      }
    }
  }
  close $channel
  return [dict create units $units nets $nets ports $port_nets]
}

proc stitch::none {name} {
  return 0
}

proc stitch::unit {word table} {
  set word [string toupper $word]
  if {![dict exists $table $word]} { error "SPEF unit $word is not known" }
  return [dict get $table $word]
}

proc stitch::resolve {map token} {
  if {[string index $token 0] ne "*"} { return $token }
  set colon [string first : $token]
  if {$colon < 0} { return [dict get $map $token] }
  return "[dict get $map [string range $token 0 $colon-1]][string range $token $colon end]"
}

# SPEF escapes every character of a name but letters, digits and the underscore; the divider stays bare.
proc stitch::escape {name} {
  return [regsub -all {[^A-Za-z0-9_/]} $name {\\&}]
}

proc stitch::unescape {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

# Splits a node into its owner and pin or index; the owner is empty for a port.
proc stitch::split_node {node} {
  set colon [string last : $node]
  if {$colon < 0} { return [list "" $node] }
  return [list [string range $node 0 $colon-1] [string range $node $colon+1 end]]
}

# NODES OF A JOINED NET
# Inner nodes and junctions are numbered afresh, and pins keep their names with the slice's path in front.
proc stitch::node_name {scope piece node} {
  variable numbers
  variable flat_name
  variable slices
  lassign [split_node $node] owner rest
  if {$owner eq ""} {
    if {$scope eq "top"} { return $node }
    set key [list junction $scope [unescape $node]]
  } elseif {$owner eq [dict get $piece name]} {
    set key [list inner $scope $node]
  } elseif {$scope eq "top"} {
    if {[unescape $owner] ni $slices} { return $node }
    set key [list junction [unescape $owner] [unescape $rest]]
  } else {
    return "[escape $scope]/$node"
  }
  if {![dict exists $numbers $key]} { dict set numbers $key [expr {[dict size $numbers] + 1}] }
  return "$flat_name:[dict get $numbers $key]"
}

proc stitch::owns {piece node} {
  lassign [split_node $node] owner rest
  if {$owner eq ""} {
    return [expr {$node in [lmap entry [dict get $piece ports] { lindex $entry 0 }]}]
  }
  return [expr {$owner eq [dict get $piece name] || $node in [lmap entry [dict get $piece conn] { lindex $entry 0 }]}]
}

# JOINING
# pieces holds {scope piece units} for the top's piece and each slice's; the top's comes first.
proc stitch::join_net {name pieces} {
  variable numbers [dict create]
  variable flat_name $name
  set conn {}
  set caps [dict create]
  set resistors {}
  foreach entry $pieces {
    lassign $entry scope piece units
    foreach port [dict get $piece ports] {
      if {$scope eq "top"} { lappend conn "*P [join $port]" }
    }
    foreach pin [dict get $piece conn] {
      set flat_pin [node_name $scope $piece [lindex $pin 0]]
      if {[string first $name: $flat_pin] != 0} { lappend conn "*I $flat_pin [lindex $pin 1]" }
    }

    # A coupling counts as ground on this net's side, as the timer reads it by default.
    set cap_scale [dict get $units cap]
    foreach cap [dict get $piece cap] {
      lassign $cap node value
      add_cap caps [node_name $scope $piece $node] [expr {$value * $cap_scale}]
    }
    foreach couple [dict get $piece couple] {
      lassign $couple first second value
      set own [expr {[owns $piece $first] ? $first : $second}]
      if {![owns $piece $own]} { error "coupling of [dict get $piece name] between $first and $second owns neither" }
      add_cap caps [node_name $scope $piece $own] [expr {$value * $cap_scale}]
    }
    foreach resistor [dict get $piece res] {
      lassign $resistor first second value
      lappend resistors [list [node_name $scope $piece $first] [node_name $scope $piece $second] \
        [expr {$value * [dict get $units res]}]]
    }
  }

  set total 0.0
  set lines {}
  set index 0
  dict for {node value} $caps {
    set total [expr {$total + $value}]
    lappend lines "[incr index] $node [format %.6g $value]"
  }
  set lines [list "*D_NET $name [format %.6g $total]" *CONN {*}$conn *CAP {*}$lines *RES]
  set index 0
  foreach resistor $resistors {
    lappend lines "[incr index] [lindex $resistor 0] [lindex $resistor 1] [format %.6g [lindex $resistor 2]]"
  }
  lappend lines *END ""
  return [join $lines \n]
}

proc stitch::add_cap {caps_name node value} {
  upvar $caps_name caps
  set earlier [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}]
  dict set caps $node [expr {$earlier + $value}]
}

# A top piece without parasitics: every top pin and port joined at one node with no wire.
proc stitch::star {name top_pins slice_pins ports} {
  set piece [dict create name $name conn {} ports {} cap {} couple {} res {}]
  foreach entry $ports {
    dict lappend piece ports $entry
    dict lappend piece res [list [lindex $entry 0] $name:hub 1e-6]
  }
  foreach entry $top_pins {
    dict lappend piece conn $entry
    dict lappend piece res [list [lindex $entry 0] $name:hub 1e-6]
  }
  foreach pin $slice_pins {
    dict lappend piece res [list $pin $name:hub 1e-6]
  }
  return $piece
}

# CROSSING NETS
# Writes the joined network of every net that reaches a slice's pin and returns their count. Without a top SPEF the
# top's side of each net is a star.
proc stitch::write_crossings {path top_spef slice_spef slice_cell} {
  variable slices [lmap instance [get_cells -filter "ref_name == $slice_cell"] { get_full_name $instance }]
  set crossing [dict create]
  set objects [dict create]
  set ports [dict create]
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      set port [string range [get_full_name $pin] [string length $slice/] end]
      dict lappend crossing [get_full_name $net] [list $slice $port]
      dict set objects [get_full_name $net] $net
      dict set ports $port 1
    }
  }

  set slice_data [read_spef $slice_spef stitch::none [list dict exists $ports]]
  set slice_nets [dict get $slice_data nets]
  set slice_units [dict get $slice_data units]
  if {$top_spef ne ""} {
    set top [read_spef $top_spef [list dict exists $crossing] stitch::none]
  }

  set channel [open $path w]
  puts $channel [join {{*SPEF "ieee 1481-1999"} {*DESIGN "crossings"} {*DATE ""} {*VENDOR ""} {*PROGRAM "flat_stitch"}
    {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []}
    {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 KOHM} {*L_UNIT 1 HENRY}} \n]\n
  dict for {net ends} $crossing {
    if {$top_spef ne ""} {
      if {![dict exists $top nets $net]} { error "top SPEF has no net $net, which reaches [join [lindex $ends 0] /]" }
      set top_piece [dict get $top nets $net]
      set top_units [dict get $top units]
    } else {
      set top_pins {}
      set slice_pins {}
      foreach pin [get_pins -of_objects [dict get $objects $net]] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {$instance in $slices} {
          lappend slice_pins "[escape $instance]:[escape [string range [get_full_name $pin] [string length $instance/] end]]"
        } else {
          lappend top_pins [list "[escape $instance]:[get_property $pin lib_pin_name]" \
            [expr {[get_property $pin direction] eq "input" ? "I" : "O"}]]
        }
      }
      set top_ports [lmap port [get_ports -quiet -of_objects [dict get $objects $net]] {
        list [get_full_name $port] [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
      }]
      set top_piece [star [escape $net] $top_pins $slice_pins $top_ports]
      set top_units {cap 1.0 res 1.0}
    }
    set pieces [list [list top $top_piece $top_units]]
    foreach end $ends {
      lassign $end slice port
      if {[dict exists $slice_data ports $port]} {
        lappend pieces [list $slice [dict get $slice_nets [dict get $slice_data ports $port]] $slice_units]
      } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet $slice/$port]]]} {
        error "slice SPEF has no net for port $port"
      }
    }
    puts $channel [join_net [dict get $top_piece name] $pieces]
  }
  close $channel
  return [dict size $crossing]
}
