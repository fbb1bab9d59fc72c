# CHECK ARCS WITH A LEVEL'S OWN DERATES
# widen_check_arcs grows each input's setup arcs in a view just written by what the input's worst setup slack loses
# when the level's OCV derates are applied, and its hold arcs by what its worst hold slack loses. Each input is
# timed from every clock at no input delay, first without derates, then under the file of derates given. An
# input that reaches no register keeps its arcs. The view's other arcs stay as written.
proc widen_check_arcs {view ocv} {
  set inputs [all_inputs -no_clocks]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $inputs
  }
  set plain {}
  foreach port $inputs {
    dict set plain [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  source $ocv
  set margins {}
  set widest {0 0}
  foreach port $inputs {
    set name [get_full_name $port]
    set margin {}
    foreach before [dict get $plain $name] after [list [get_property $port slack_max] [get_property $port slack_min]] {
      if {$before eq "INF" || $after eq "INF" || abs($before) > 1e20} { lappend margin 0.0; continue }
      lappend margin [expr {max(0.0, $before - $after)}]
    }
    dict set margins $name $margin
    set widest [lmap old $widest new $margin { expr {max($old, $new)} }]
  }

  set channel [open $view]
  set text [read $channel]
  close $channel
  set out {}
  set pin ""
  set type ""
  set widened 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line - pin]} {
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line - type]} {
    } elseif {[regexp {^(\s*values\()(.*)(\);\s*)$} $line - head body tail] && [dict exists $margins $pin] &&
              $type in {setup_rising hold_rising}} {
      set add [lindex [dict get $margins $pin] [expr {$type eq "setup_rising" ? 0 : 1}]]
      set body [regsub -all {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)} $body {[format %.5f [expr {\1 + $add}]]}]
      set line "$head[subst -novariables -nobackslashes $body]$tail"
      incr widened
    }
    lappend out $line
  }
  if {!$widened} { utl::error FLW 982 "no setup or hold arc in $view to widen" }
  set channel [open $view w]
  puts -nonewline $channel [join $out \n]
  close $channel
  utl::info FLW 983 [format "%d check tables widened for the level's derates: setup up to %.1f ps, hold up to %.1f ps" \
    $widened {*}$widest]
}
