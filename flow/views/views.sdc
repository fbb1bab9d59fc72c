# CLOCKS
# The views carry no driving cell, load, port delay, uncertainty or OCV derate: the top applies its own to the
# slice as a cell, and a driving cell here would be counted into every arc.
create_clock -name clk -period 943 [get_ports clk]

# DERATES
# The register file macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
