source $::env(PROJECT_DIR)/flow/common/spares.tcl

# SPARE CLUSTERS
# The clusters follow the top's own logic: six along the middle of the band with the pool logic and the register
# block, four along the north strip with the AXI4-Lite slave, and one in each column beside every slice, where only
# port buffers sit. No point of the band or the strip is more than 24 um (x plus y) from a cluster, and no point of
# a column more than 32 um. Flops are on clk in the band and on axi_clk in the north strip, and the columns get
# none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mmu_slice"} continue
  set box [$inst getBBox]
  lappend slices [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
if {[llength $slices] != 8} { utl::error FLW 1083 "[llength $slices] slices found, not 8" }
set slices [lsort -real -index 0 $slices]

# The band is the widest gap between two slices, the north strip lies above the highest slice.
set band_low 0
set band_high 0
for {set index 1} {$index < 8} {incr index} {
  set low [lindex $slices [expr {$index - 1}] 1]
  set high [lindex $slices $index 0]
  if {$high - $low > $band_high - $band_low} {
    set band_low $low
    set band_high $high
  }
}
set north_low [lindex $slices end 1]
set west_column [expr {($core_x + [lindex $slices 0 2]) / 2}]
set east_column [expr {([lindex $slices 0 3] + $core_x + $core_width) / 2}]

set band_contents {
  SDFHx1_ASAP7_75t_L 6
  NAND2x1_ASAP7_75t_R 28
  NOR2x1_ASAP7_75t_R 20
  INVx1_ASAP7_75t_R 12
  AOI21x1_ASAP7_75t_R 6
  OAI21x1_ASAP7_75t_R 6
  AOI22x1_ASAP7_75t_R 4
  OAI22x1_ASAP7_75t_R 4
  XOR2x2_ASAP7_75t_R 4
  BUFx2_ASAP7_75t_R 4
  HB2xp67_ASAP7_75t_R 2
}
set north_contents {
  SDFHx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 4
  INVx1_ASAP7_75t_R 4
  AOI21x1_ASAP7_75t_R 2
  OAI21x1_ASAP7_75t_R 2
  XOR2x2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  HB2xp67_ASAP7_75t_R 2
}
set column_contents {
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  HB2xp67_ASAP7_75t_R 2
}
set clk [[$block findBTerm clk] getNet]
set axi_clk [[$block findBTerm axi_clk] getNet]
set enable [[$block findBTerm scan_enable] getNet]

set targets {}
for {set index 0} {$index < 6} {incr index} {
  set x [expr {$core_x + ($index + 0.5) * $core_width / 6}]
  lappend targets [list spare_band_$index $x [expr {($band_low + $band_high) / 2}] $band_contents $clk]
}
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$core_x + ($index + 0.5) * $core_width / 4}]
  lappend targets [list spare_north_$index $x [expr {($north_low + $core_top) / 2}] $north_contents $axi_clk]
}
foreach slice $slices index {0 1 2 3 4 5 6 7} {
  set y [expr {([lindex $slice 0] + [lindex $slice 1]) / 2}]
  lappend targets [list spare_west_$index $west_column $y $column_contents $clk]
  lappend targets [list spare_east_$index $east_column $y $column_contents $clk]
}
spare_clusters $targets $enable $::env(RESULTS_DIR)/spare_cells.txt
