# NET NAMES
# insert_buffer gives a buffer and its output net the same uniquified name (clock_delay4045), which Verilog readers
# refuse and which SPEF cannot tell apart. Each such net takes a suffix before the netlist and SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 970 "$renamed nets renamed apart from instances of the same name"
