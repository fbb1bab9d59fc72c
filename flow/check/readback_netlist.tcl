# PORT LOADS
# One line per port: name, direction and the cell inputs that its net reaches.
set corner [string toupper $::env(RB_CORNER)]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${corner}_nldm_*.lib*] {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
if {$::env(RB_LEVEL) eq "mmu_top"} {
  read_liberty $::env(RB_DIR)/mmu_slice_$::env(RB_CORNER).lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
if {$::env(RB_LEVEL) eq "mmu_top"} {
  read_lef $::env(RB_DIR)/mmu_slice.lef
}
read_verilog $::env(RB_DIR)/$::env(RB_LEVEL).v
link_design $::env(RB_LEVEL)

set channel [open $::env(RB_FACTS) w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set loads 0
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] in {input inout}} { incr loads }
    }
  }
  puts $channel "$name $direction $loads"
  incr count
}
close $channel
if {!$count} { utl::error FLW 1070 "no port in $::env(RB_LEVEL).v" }
utl::info FLW 1071 "$count ports of $::env(RB_LEVEL) written to $::env(RB_FACTS)"
