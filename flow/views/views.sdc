# CLOCKS
# The views carry no driving cell, load, port delay, uncertainty or OCV derate: the top applies its own to the
# slice as a cell, and a driving cell here would be counted into every arc. The slice's derates reach the check
# arcs through ocv.sdc (see timing.tcl).
create_clock -name clk -period 943 [get_ports clk]
