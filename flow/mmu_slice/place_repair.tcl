# SETUP REPAIR
# The stock flow repairs setup only after the tree. Repair once here, on placement parasitics, so that the placed
# timing shows what is left for the RTL and the tree stage starts closer to closure. Rebuffering is left out: on
# paths far from closure it strung up to 49 buffers onto one scan input.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 20 -sequence "unbuffer,sizeup,swap,vt_swap,clone"
