source $::env(PLATFORM_DIR)/setRC.tcl

# The kit estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, so M5 is the closer estimate.
set_wire_rc -clock -layer M5
