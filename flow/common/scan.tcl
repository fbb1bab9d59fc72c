# SCAN SWAP

# Replace every flop of the form DFFHQNxN_ASAP7_75t_V by SDFHxN of the same Vt, keep its name, connections and
# place, and tie SE of every scan flop and clock gate to the scan enable port. odb cannot swap masters whose pins
# differ, so each flop is created anew. Returns the number of flops swapped.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICGx} $master_name]} {
      set se [$inst findITerm SE]
      if {[$se getNet] ne $enable} {
        $se disconnect
        $se connect $enable
      }
      continue
    }
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} continue

    set scan_master [$db findMaster SDFHx${size}_$suffix]
    if {$scan_master eq "NULL"} {
      utl::error FLW 930 "no scan flop for $master_name"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    if {[$inst isPlaced]} {
      $scan setOrient [$inst getOrient]
      set location [$inst getLocation]
      $scan setLocation [lindex $location 0] [lindex $location 1]
      $scan setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  return $swapped
}

# SCAN STITCH

# Flops in chain order: sorted into strips by x, each strip walked north on its west half and back south on its
# east half, rows of one bin at a time, so that a chain starts and ends at the south edge.
proc scan_order {flops strips bin} {
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $total / $strips}]
    set last [expr {($strip + 1) * $total / $strips - 1}]
    set members [lrange $located $first $last]
    set middle [expr {[llength $members] / 2}]
    set chain {}
    foreach half [list [lrange $members 0 [expr {$middle - 1}]] [lrange $members $middle end]] direction {up down} {
      set rows {}
      foreach item $half {
        set key [expr {[lindex $item 2] / $bin}]
        dict lappend rows $key $item
      }
      set keys [lsort -integer [dict keys $rows]]
      if {$direction eq "down"} { set keys [lreverse $keys] }
      set east_first 0
      foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {$east_first} { set row [lreverse $row] }
        set east_first [expr {!$east_first}]
        foreach item $row { lappend chain [lindex $item 0] }
      }
    }
    lappend ordered $chain
  }
  return $ordered
}

# Remove a net that has lost its loads, with the constant or buffer cells that drove only it.
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  if {[llength [$net getBTerms]]} { return }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_net $input }
  }
  odb::dbNet_destroy $net
}

# A buffer at a port, placed at the pin.
proc port_buffer {name master pin_bterm input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$pin_bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch every scan flop into chains from in_port[c] to out_port[c], in location order, and write the chains in
# shift order to chain_file. The chains are matched to the port pairs from west to east. Each output port loses the
# constant that the RTL ties it to. Returns the chain lengths.
proc scan_stitch {in_port out_port chains max_length buffer_name chain_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $buffer_name]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  if {[llength $flops] > $chains * $max_length} {
    utl::error FLW 931 "[llength $flops] scan flops do not fit $chains chains of $max_length"
  }

  set pairs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "${in_port}\[$chain\]"]
    set scan_out [$block findBTerm "${out_port}\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 932 "scan ports of chain $chain not found"
    }
    lappend pairs [list $chain [[$scan_in getBBox] xMin] $scan_in $scan_out]
  }
  set pairs [lsort -integer -index 1 $pairs]

  set bin [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set out [open $chain_file w]
  set lengths {}
  foreach chain_flops [scan_order $flops $chains $bin] pair $pairs {
    lassign $pair chain x scan_in scan_out

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "${in_port}_$chain"]
      $scan_in connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    port_buffer "scan_in_buffer_$chain" $buffer_master $scan_in $in_net $previous

    set names {}
    foreach flop $chain_flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_QN"]
        [$flop findITerm QN] connect $previous
      }
      lappend names [$flop getName]
    }

    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} { remove_dead_net $old_net }
    set out_net [odb::dbNet_create $block "${out_port}_$chain"]
    $scan_out connect $out_net
    port_buffer "scan_out_buffer_$chain" $buffer_master $scan_out $previous $out_net

    puts $out "$chain [llength $names] $names"
    lappend lengths [llength $names]
  }
  close $out
  return $lengths
}
