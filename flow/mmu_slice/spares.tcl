source $::env(PROJECT_DIR)/flow/common/spares.tcl

# SPARE CLUSTERS
# Eight clusters on a grid of four columns and two rows over the core, each at the centre of its eighth, so that no
# point of the core is more than 32 um (x plus y) from a cluster. Their flops are on clk, the slice's only clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set contents {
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
set clock [[$block findBTerm clk] getNet]
set enable [[$block findBTerm scan_enable] getNet]

set targets {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $core_width / 4}]
    set y [expr {$core_y + ($row + 0.5) * $core_height / 2}]
    lappend targets [list spare_core_${column}_$row $x $y $contents $clock]
  }
}
spare_clusters $targets $enable $::env(RESULTS_DIR)/spare_cells.txt
