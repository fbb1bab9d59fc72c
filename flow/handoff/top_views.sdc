# CLOCKS
# As for the slice's views, no driving cell, load, port delay, uncertainty or derate: the chip applies its own to
# the block as a cell, and a driving cell here would be counted into every arc.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name axi_clk -period 1886 [get_ports axi_clk]
