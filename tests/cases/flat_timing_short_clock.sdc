create_clock -name clk -period 700 [get_ports clk]
